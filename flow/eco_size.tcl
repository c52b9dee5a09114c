# Sizing round on the routed database, judged on the sign-off's own extracted parasitics
#
# The ECO rounds (flow/eco.tcl) repair on extracted parasitics, but every net that a repair creates or
# changes is judged on an estimate until the next extraction, so the last round's view and sign-off
# differ: E9c's last round read +0.202 ns after its repair and sign-off -0.062 ns, on one endpoint.
# This round changes only cell sizes. A resized cell keeps its nets' extracted wires (checked on E9c:
# the wire capacitance of u_engine/gen_lane[1].u_lane/_11353_ stays 15.2 fF after replace_cell), so
# no estimate is read at all: every slack that it judges rests on the SPEF and the cells' Liberty.
#
# flow/sizing.tcl chooses the sizes. Then only the resized cells are legalised, their nets are routed
# again, and the result is written as 6_1_fill.odb. Run E9e, on E9c with a margin of 0.05 ns and no
# bound on net length: three cells took the one endpoint under the margin from -0.062 to +0.051 ns
# in this view, and sign-off read +0.0015 ns once their nets were routed again.
#
# Inputs: PTX_SIZE_IN (database), PTX_SIZE_SPEF (folder of the sign-off's SPEFs of that database).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PTX_SIZE_IN)

set ::clock_tree_built 1
read_sdc $::env(PTX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PTX_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

foreach {corner spef} [list slow slow_1p08V_125C fast fast_1p32V_m40C] {
  read_spef -corner $corner $::env(PTX_SIZE_SPEF)/$spef.spef
}
report_parasitic_annotation

set block [ord::get_db_block]
proc ptx_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [ptx_net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

source $::env(PTX_ROOT)/flow/sizing.tcl
if {[ptx_size_paths] == 0} {
  # Nothing resized: the database goes on as it came
  utl::info FLW 965 "sizing: no cell resized, the database is passed on unchanged"
  file copy -force $::env(RESULTS_DIR)/$::env(PTX_SIZE_IN) $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  close [open $::env(RESULTS_DIR)/6_1_fill.odb.size.ok w]
  exit
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Old wires of every touched net go, so that the router connects their new pins
set pins_after [ptx_net_pins]
set touched 0
dict for {name terms} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 964 "$touched nets rerouted by the sizing round"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_size_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_size_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The flow's run target hides the exit status behind tee, so the caller looks for this file
close [open $::env(RESULTS_DIR)/6_1_fill.odb.size.ok w]
