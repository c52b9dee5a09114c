# ECO round on the routed database: repair with extracted parasitics, then incremental routing
#
# Reads PTX_ECO_IN (the routed, filled database before any ECO) and the sign-off's extracted SPEF of it
# from PTX_ECO_SPEF, repairs slew, capacitance, setup and hold with those parasitics, reroutes only the
# nets whose pins changed and writes 6_1_fill.odb and .sdc, which the flow's final report and GDS steps
# then take. PTX_ECO_TCL may name further edits, sourced before the repairs.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PTX_ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(PTX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PTX_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# Extracted parasitics, one SPEF per flow corner
foreach {corner spef} [list slow slow_1p08V_125C fast fast_1p32V_m40C] {
  read_spef -corner $corner $::env(PTX_ECO_SPEF)/$spef.spef
}

puts "Before the ECO"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/6_eco_electrical_before.rpt

# Connectivity before the edits, to find the nets whose pins change or move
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
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Tied SRAM inputs: the tie cell moves to its pin, and the net's antenna diodes go, because the tie
# cell's output already gives the net a diffusion. Placement had left some ties a millimetre from
# their pin, which broke the pin's slew limit.
source $::env(PTX_ROOT)/flow/setup.tcl
set moved_ties [dict create]
set removed_diodes 0
foreach sram [ptx_insts_like RM_IHPSG13_*] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    set tie ""
    set diodes {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term isOutputSignal] && [string match "sg13g2_tie*" $master]} { set tie $inst }
      if {$master eq "sg13g2_antennanp"} { lappend diodes $inst }
    }
    if {$tie eq ""} continue
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed_diodes
    }
    lassign [$iterm getAvgXY] found x y
    $tie setLocation $x $y
    dict set moved_ties [$tie getName] 1
  }
}
utl::info FLW 941 "[dict size $moved_ties] tie cells moved to their SRAM pins, $removed_diodes diodes removed"

if {[info exists ::env(PTX_ECO_TCL)] && $::env(PTX_ECO_TCL) ne ""} {
  source $::env(PTX_ECO_TCL)
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Sign-off read the lanes' worst path 0.17 ns worse than this session's two-corner view did (run E4)
set setup_margin [expr {[info exists ::env(PTX_ECO_SETUP_MARGIN)] ? $::env(PTX_ECO_SETUP_MARGIN) : 0.2}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] && ![dict exists $moved_ties $name]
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
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 940 "$touched nets rerouted by the ECO"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antenna repair on the new wires, as the flow's own routing step does
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The flow's run target hides the exit status behind tee, so the caller looks for this file
close [open $::env(RESULTS_DIR)/6_1_fill.odb.eco.ok w]
