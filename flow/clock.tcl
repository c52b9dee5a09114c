# After the tree: port budgets follow the built clocks, then timing is repaired

# ORFS has unset SDC_FILE by now, so the path comes in PTX_SDC
set ::clock_tree_built 1
source $::env(PTX_SDC)
estimate_parasitics -placement
report_clock_skew

# PTX_CTS_REPAIR names the repairs: setup and hold, or hold alone for a layout whose setup is known to miss
set repairs [expr {[info exists ::env(PTX_CTS_REPAIR)] ? $::env(PTX_CTS_REPAIR) : "setup hold"}]
if {"setup" in $repairs} {
  repair_timing_helper
} elseif {"hold" in $repairs} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
