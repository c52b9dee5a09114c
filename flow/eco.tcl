# ECO round on the routed database: make eco [PTX_ECO_TCL=edits.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(PTX_SDC)

# Parasitics of the last sign-off run where they exist, else from global routing
set spef_dir $::env(PTX_ROOT)/build/signoff/ptx_top/parasitics
if {[file isdirectory $spef_dir]} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef_dir/[$corner name].spef
  }
}

remove_fillers
global_route -start_incremental
if {![file isdirectory $spef_dir]} {
  estimate_parasitics -global_routing
}

# Edits: repair_timing, insert_buffer or spare rewiring
if {[info exists ::env(PTX_ECO_TCL)] && $::env(PTX_ECO_TCL) ne ""} {
  source $::env(PTX_ECO_TCL)
}

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_eco.sdc
