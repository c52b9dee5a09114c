# Move round on the routed database: setup repair by moving cells (flow/moving.tcl), judged on the
# sign-off's own extracted parasitics with the moved cells' nets estimated from the placement
#
# For a miss that sizing cannot mend because its path's wires are long: on the guided chip (run G13f)
# the sizing stage left u_engine/gen_lane[0] acc2[52] at -0.123 ns with no size left to change, and
# its path ran 0.46 ns slower than run 9's same path (M10), on the same cells, through nets up to three
# times the capacitance (product[0][1] 70 fF against 24 fF).
# Nothing moves unless the extraction shows a setup miss: the database is then passed on unchanged.
# Moved cells alone are legalised (every other cell is locked), their nets are routed again, and the
# result is written as 6_1_fill.odb.
#
# Inputs: PTX_MOVE_IN (database), PTX_MOVE_SPEF (folder of the sign-off's SPEFs of that database).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PTX_MOVE_IN)

set ::clock_tree_built 1
read_sdc $::env(PTX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PTX_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# The moved cells' nets are estimated as the ECO rounds estimate the nets that they make
# (flow/eco.tcl: wire resistance and capacitance scaled by PTX_ECO_WIRE_FACTOR, 1.35); the SPEF
# replaces the estimate on every other net
set wire_factor [expr {[info exists ::env(PTX_ECO_WIRE_FACTOR)] ? $::env(PTX_ECO_WIRE_FACTOR) : 1.35}]
foreach scene [sta::scenes] {
  set wire_r [expr {[est::wire_signal_resistance $scene] * $wire_factor}]
  set wire_c [expr {[est::wire_signal_capacitance $scene] * $wire_factor}]
  est::set_h_wire_signal_rc_cmd $scene $wire_r $wire_c
  est::set_v_wire_signal_rc_cmd $scene $wire_r $wire_c
}
estimate_parasitics -placement
foreach {corner spef} [list slow slow_1p08V_125C fast fast_1p32V_m40C] {
  read_spef -corner $corner $::env(PTX_MOVE_SPEF)/$spef.spef
}
report_parasitic_annotation
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

proc ptx_move_pass_on {} {
  file copy -force $::env(RESULTS_DIR)/$::env(PTX_MOVE_IN) $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  close [open $::env(RESULTS_DIR)/6_1_fill.odb.move.ok w]
  exit
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0} {
  utl::info FLW 975 "moving: no setup miss, the database is passed on unchanged"
  ptx_move_pass_on
}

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

remove_fillers
global_route -start_incremental

source $::env(PTX_ROOT)/flow/sizing.tcl
source $::env(PTX_ROOT)/flow/moving.tcl
set moved [ptx_move_paths]
if {[llength $moved] == 0} {
  utl::info FLW 976 "moving: no cell moved, the database is passed on unchanged"
  ptx_move_pass_on
}

# Only moved cells are legalised
set chosen [dict create]
foreach name $moved {
  dict set chosen $name [[sta::sta_to_db_inst [sta::find_instance $name]] getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $moved {
  [sta::sta_to_db_inst [sta::find_instance $name]] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set worst_shift 0.0
foreach name $moved {
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  lassign [dict get $chosen $name] cx cy
  lassign [$inst getLocation] lx ly
  set shift [ord::dbu_to_microns [expr {abs($lx - $cx) + abs($ly - $cy)}]]
  set worst_shift [expr {max($worst_shift, $shift)}]
  ptx_move_estimate $name
}
utl::info FLW 977 "moving: legalised [llength $moved] cells, at most $worst_shift um from their chosen places"
foreach name $moved {
  if {![ptx_move_row_fits [sta::sta_to_db_inst [sta::find_instance $name]]]} {
    utl::error FLW 978 "moving: $name lies in its row with the wrong orientation"
  }
}
puts "After legalising, the moved cells' nets estimated"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Old wires of every touched net go, so that the router connects their pins where they now stand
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
utl::info FLW 974 "$touched nets rerouted by the move round"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_move_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_move_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The flow's run target hides the exit status behind tee, so the caller looks for this file
close [open $::env(RESULTS_DIR)/6_1_fill.odb.move.ok w]
