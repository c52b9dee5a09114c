# After the tree: port budgets follow the built clocks, then timing is repaired

# ORFS has unset SDC_FILE by now, so the path comes in PTX_SDC
set ::clock_tree_built 1
source $::env(PTX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
