# Hold repair in shift mode, in a session of its own after the tree
#
# The flow times one mode: functional clocks with scan_en free. There the scan inputs on sa_data[k]
# are timed against sa_clk, whose crossings into the other clocks carry no hold check, so the chain
# heads' hold against the tester's 0 ns budget at core_clk, sb_clk and spi_sclk is never seen. This
# step reads the same SDC in shift mode (PTX_MODE shift), repairs hold at both corners and writes the
# database back. OpenSTA keeps no way to drop a mode's constraints, hence the separate session.
#
# PTX_HOLD_IN and PTX_HOLD_OUT name the databases in RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PTX_HOLD_IN)

set ::clock_tree_built 1
set ::PTX_MODE shift
read_sdc $::env(PTX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_tns -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 3
report_tns -min -digits 3

detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(PTX_HOLD_OUT)
# The flow's run target hides the exit status behind tee, so the caller looks for this file
close [open $::env(RESULTS_DIR)/$::env(PTX_HOLD_OUT).shift_hold.ok w]
