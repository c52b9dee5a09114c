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

# Registers on an upper net of the clock tree: the tree builder left two lane registers on a 1.3 mm
# net between leaf buffers (R4: 206 ps of clock slew at typical, limit 150). A register more than
# 200 um from such a net's driver moves to the output net of the nearest leaf buffer on that net.
set block [ord::get_db_block]
set moved_clock_pins 0
foreach net [$block getNets] {
  if {![string match "clknet_*" [$net getName]] || [string match "clknet_leaf_*" [$net getName]]} continue
  set driver ""
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match "clkbuf_leaf_*" [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$driver eq "" || [llength $leaves] == 0} continue
  lassign [$driver getLocation] dx dy
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] rx ry
    if {abs($rx - $dx) + abs($ry - $dy) <= [ord::microns_to_dbu 200]} continue
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($rx - $lx) + abs($ry - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set leaf_net [[$best findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 942 "[[$iterm getInst] getName]/CLK moved from [$net getName] to [$leaf_net getName]"
    incr moved_clock_pins
  }
}
utl::info FLW 943 "$moved_clock_pins register clock pins moved to leaf nets"

# Forwarded motion clock (R4: -0.27 ns at the mo_clk port in shift mode): the divider's drive-1 flop
# drove the pad's long input wire with 0.74 ns of slew, and the pad's delay grows with its input slew
# (0.5 ns more at 10 pF than from a sharp edge). The flop takes drive 2, and a buf_8 beside it drives
# the pad alone. The flow's SDC leaves the motion port untimed after the tree, so no repair does this.
set mo_flop [$block findInst {u_motion_tx/mo_clk$_DFF_NN0_}]
replace_cell [get_cells {u_motion_tx/mo_clk$_DFF_NN0_}] sg13g2_sdfrbpq_2
lassign [$mo_flop getLocation] fx fy
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_mo_clk/c2p] \
  -location [list [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]] \
  -buffer_name ptx_eco_mo_clk_pad -net_name ptx_eco_mo_clk_pad
utl::info FLW 944 "mo_clk divider: [[$mo_flop getMaster] getName], buffer ptx_eco_mo_clk_pad to its pad"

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
