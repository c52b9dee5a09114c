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
# PTX_ECO_MODE shift makes the round a hold round in shift mode, after the func rounds: the SDC in shift
# mode, hold repair alone. The func rounds time scan_en free with the sample ports' budgets to their
# forwarded clocks, so the tester's 0 ns budget on sa_data and sb_data in shift mode is judged only by
# flow/shift_hold.tcl after the tree. In run C18 the ECO rounds' reroutes took 12 ps from
# sb_data[7]'s hold delay cells, and the sign-off read hold in shift mode at the fast corner at
# -0.006 ns (C17: +0.012 ns on the same path).
set ptx_shift_round [expr {[info exists ::env(PTX_ECO_MODE)] && $::env(PTX_ECO_MODE) eq "shift"}]
if {$ptx_shift_round} { set ::PTX_MODE shift }
read_sdc $::env(PTX_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PTX_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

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
    if {$tie eq "" || [dict exists $moved_ties [$tie getName]]} continue
    # A tie cell already within 10 um of a pin that it drives stays (a second ECO round)
    lassign [$tie getLocation] tx ty
    set near 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [$term getAvgXY] found px py
      if {$found && abs($tx - $px) + abs($ty - $py) <= [ord::microns_to_dbu 10]} { set near 1 }
    }
    if {$near} continue
    lassign [$iterm getAvgXY] found x y
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed_diodes
    }
    $tie setLocation $x $y
    dict set moved_ties [$tie getName] 1
  }
}
utl::info FLW 941 "[dict size $moved_ties] tie cells moved to their SRAM pins, $removed_diodes diodes removed"

# Shared tie cells. The only scan flop of the kit has a reset pin, so every flop without a reset has
# its RESET_B tied high, and the flow's tie repair gives each tied pin a tie cell of its own: 8,424
# of run 9's 10,472 tie cells drive one RESET_B each, 0.076 mm2 in all, two points of utilization
# (54.6% routed, band 50 to 54%). Tied standard-cell pins within one 50 um square now share a tie
# cell, up to the kit's fanout limit of 8: the tie nearest the group's centre stays where it is and
# the others go with their nets. SRAM inputs keep their own ties at their pins (see above).
set block [ord::get_db_block]
set ::ptx_tie_fanout 8
set tie_bucket [ord::microns_to_dbu 50]
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_tiehi" && $master ne "sg13g2_tielo"} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "" || $net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] isBlock]} continue
  lassign [[$load getInst] getLocation] lx ly
  dict lappend tie_groups "$master/[expr {$lx / $tie_bucket}]/[expr {$ly / $tie_bucket}]" \
    [list $inst $net $load]
}
set shared_ties 0
set removed_ties 0
dict for {key members} $tie_groups {
  for {set i 0} {$i < [llength $members]} {incr i $::ptx_tie_fanout} {
    set chunk [lrange $members $i [expr {$i + $::ptx_tie_fanout - 1}]]
    if {[llength $chunk] < 2} continue
    set cx 0
    set cy 0
    foreach member $chunk {
      lassign [[lindex $member 0] getLocation] tx ty
      incr cx $tx
      incr cy $ty
    }
    set cx [expr {$cx / [llength $chunk]}]
    set cy [expr {$cy / [llength $chunk]}]
    set keeper ""
    foreach member $chunk {
      lassign [[lindex $member 0] getLocation] tx ty
      set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
      if {$keeper eq "" || $distance < $keeper_distance} {
        set keeper $member
        set keeper_distance $distance
      }
    }
    set keeper_net [lindex $keeper 1]
    foreach member $chunk {
      if {$member eq $keeper} continue
      lassign $member inst net load
      $load disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      $load connect $keeper_net
      incr removed_ties
    }
    incr shared_ties
  }
}
utl::info FLW 955 "$removed_ties tie cells removed: their pins share $shared_ties tie cells, at most $::ptx_tie_fanout pins each"

# Chains of repair buffers. The resizer's setup repair strings rebuffer cells one behind the other,
# each driving only the next: run 9's second round left 10 chains of 3 to 27 buffers (125 in all),
# and the sign-off's worst setup path (-0.17 ns) ran through two of them, 12 and 6 buf_1 in a row
# with 1.3 ns between them. Each chain goes, and its loads return to the net that fed it; the
# repairs below then buffer those nets again where they need it. Only the last round removes them:
# removed in the first round of run M9, the round's own repair ended 0.31 ns worse in its view than
# E9a's without the step (-0.511 against -0.197 ns), while the last round of E9c gained from it.
proc ptx_is_rebuffer {inst} {
  return [expr {[string match "*rebuffer*" [$inst getName]] &&
                [string match "sg13g2_buf_*" [[$inst getMaster] getName]]}]
}
proc ptx_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}
proc ptx_chain_next {inst} {
  set net [ptx_out_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set next [[lindex $loads 0] getInst]
  if {[ptx_is_rebuffer $next]} { return $next }
  return ""
}
set ptx_remove_chains [expr {!$ptx_shift_round && [info exists ::env(PTX_ECO_LAST)] && $::env(PTX_ECO_LAST)}]
set rebuffers {}
set has_prev [dict create]
foreach inst [$block getInsts] {
  if {!$ptx_remove_chains || ![ptx_is_rebuffer $inst]} continue
  lappend rebuffers $inst
  set next [ptx_chain_next $inst]
  if {$next ne ""} { dict set has_prev [$next getName] 1 }
}
set removed_chains 0
set removed_chain_buffers 0
foreach head $rebuffers {
  if {[dict exists $has_prev [$head getName]]} continue
  set chain [list $head]
  set cur $head
  while {[set next [ptx_chain_next $cur]] ne ""} {
    lappend chain $next
    set cur $next
  }
  if {[llength $chain] < 3} continue
  set source [[$head findITerm A] getNet]
  set tail_net [ptx_out_net [lindex $chain end]]
  if {$source eq "NULL" || $tail_net eq "NULL" || [llength [$tail_net getBTerms]]} continue
  set loads {}
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set nets {}
  foreach inst $chain {
    lappend nets [ptx_out_net $inst]
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach iterm $loads {
    $iterm connect $source
  }
  incr removed_chains
  incr removed_chain_buffers [llength $chain]
}
utl::info FLW 956 "$removed_chains chains of three or more repair buffers removed, $removed_chain_buffers buffers"

# Registers on an upper net of the clock tree: the tree builder left two lane registers on a 1.3 mm
# net between leaf buffers (R4: 206 ps of clock slew at typical, limit 150). A register more than
# 200 um from such a net's driver moves to the output net of the nearest leaf buffer on that net.
set block [ord::get_db_block]
set ::ptx_clock_fanout 8
proc ptx_clock_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getMaster] eq "" ||
        [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr sinks
  }
  return $sinks
}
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
      if {[ptx_clock_sinks [[$leaf findITerm X] getNet]] >= $::ptx_clock_fanout} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 945 "[[$iterm getInst] getName]/CLK stays on [$net getName]: every leaf there is full"
      continue
    }
    set leaf_net [[$best findITerm X] getNet]
    $iterm disconnect
    $iterm connect $leaf_net
    utl::info FLW 942 "[[$iterm getInst] getName]/CLK moved from [$net getName] to [$leaf_net getName]"
    incr moved_clock_pins
  }
}
utl::info FLW 943 "$moved_clock_pins register clock pins moved to leaf nets"

# A leaf net over the kit's fanout limit of 8 (E6: two leaves at 9, after the moves above without
# this limit) gives its farthest registers to the nearest leaf net of the same clock with room,
# within 150 um of the register
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*" [$net getName]]} { lappend leaf_nets $net }
}
set rebalanced 0
set ::ptx_clone_count 0
foreach net $leaf_nets {
  set sinks [ptx_clock_sinks $net]
  if {$sinks <= $::ptx_clock_fanout} continue
  regsub {^clknet_leaf_[0-9]+_} [$net getName] {} clock
  set driver ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend registers $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] dx dy
  set stranded {}
  set by_distance {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] rx ry
    lappend by_distance [list [expr {abs($rx - $dx) + abs($ry - $dy)}] $iterm]
  }
  foreach entry [lsort -decreasing -integer -index 0 $by_distance] {
    if {$sinks <= $::ptx_clock_fanout} break
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] rx ry
    set best ""
    foreach other $leaf_nets {
      if {$other eq $net || ![string match "clknet_leaf_*_$clock" [$other getName]]} continue
      if {[ptx_clock_sinks $other] >= $::ptx_clock_fanout} continue
      foreach oterm [$other getITerms] {
        if {![$oterm isOutputSignal]} continue
        lassign [[$oterm getInst] getLocation] ox oy
        set distance [expr {abs($rx - $ox) + abs($ry - $oy)}]
        if {$distance <= [ord::microns_to_dbu 150] && ($best eq "" || $distance < $best_distance)} {
          set best $other
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend stranded $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr sinks -1
    incr rebalanced
    utl::info FLW 947 "[[$iterm getInst] getName]/CLK moved from [$net getName] to [$best getName]"
  }
  # No neighbour with room: a copy of the leaf buffer on the same parent net, at the registers' centre,
  # takes the registers that are left over, farthest first
  if {$sinks > $::ptx_clock_fanout && [llength $stranded]} {
    set parent [[$driver findITerm A] getNet]
    if {[ptx_clock_sinks $parent] >= $::ptx_clock_fanout} {
      utl::warn FLW 946 "[$net getName] stays at $sinks sinks: its parent net is full"
      continue
    }
    incr ::ptx_clone_count
    set clone [odb::dbInst_create $block [$driver getMaster] "ptx_eco_clkleaf_$::ptx_clone_count"]
    set clone_net [odb::dbNet_create $block "ptx_eco_clkleaf_net_$::ptx_clone_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect $parent
    [$clone findITerm X] connect $clone_net
    set take [expr {min([llength $stranded], max($sinks - $::ptx_clock_fanout, $sinks / 2))}]
    set sx 0
    set sy 0
    foreach iterm [lrange $stranded 0 [expr {$take - 1}]] {
      lassign [[$iterm getInst] getLocation] rx ry
      incr sx $rx
      incr sy $ry
      $iterm disconnect
      $iterm connect $clone_net
      incr sinks -1
    }
    $clone setLocation [expr {$sx / $take}] [expr {$sy / $take}]
    $clone setPlacementStatus PLACED
    utl::info FLW 946 "[$net getName]: $take registers moved to a copy of its leaf buffer, [$clone getName]"
    incr rebalanced $take
  }
}
utl::info FLW 948 "$rebalanced register clock pins moved off leaf nets over the fanout limit"

# Forwarded motion clock (R4: -0.27 ns at the mo_clk port in shift mode): the divider's drive-1 flop
# drove the pad's long input wire with 0.74 ns of slew, and the pad's delay grows with its input slew
# (0.5 ns more at 10 pF than from a sharp edge). The flop takes drive 2, and a buf_8 beside it drives
# the pad alone. The flow's SDC leaves the motion port untimed after the tree, so no repair does this.
set mo_flop [$block findInst {u_motion_tx/mo_clk$_DFF_NN0_}]
if {[[$mo_flop getMaster] getName] ne "sg13g2_sdfrbpq_2"} {
  replace_cell [get_cells {u_motion_tx/mo_clk$_DFF_NN0_}] sg13g2_sdfrbpq_2
}
set mo_pad_net [[[$block findInst u_pad_mo_clk] findITerm c2p] getNet]
set mo_pad_driver ""
foreach iterm [$mo_pad_net getITerms] {
  if {[$iterm isOutputSignal]} { set mo_pad_driver [$iterm getInst] }
}
if {$mo_pad_driver eq $mo_flop} {
  lassign [$mo_flop getLocation] fx fy
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_mo_clk/c2p] \
    -location [list [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]] \
    -buffer_name ptx_eco_mo_clk_pad -net_name ptx_eco_mo_clk_pad
}
utl::info FLW 944 "mo_clk divider: [[$mo_flop getMaster] getName], its pad driven by a separate buffer"

if {[info exists ::env(PTX_ECO_TCL)] && $::env(PTX_ECO_TCL) ne ""} {
  source $::env(PTX_ECO_TCL)
}

# Extracted parasitics, one SPEF per flow corner, read after the edits above (with a parasitics source
# set, those edits leave invalid nets that stop the resizer with EST-0104). The placement estimate
# comes first, so that the repairs have a parasitics source for the nets they create or change:
# without it they saw those nets with no wire at all, and sign-off read the crossbar 0.8 ns slower
# than this session (run E6). The SPEF then replaces the estimate on every net that it names.
#
# Nets that the repairs create or change are routed later, and the router lays some of them longer than
# the placement estimate: 15 buffers that E8's repair made at most 240 fF (the 300 fF limit less the
# 20% margin) came out at up to 316 fF once routed, 1.32 times that. The estimate's wire resistance
# and capacitance are therefore scaled by PTX_ECO_WIRE_FACTOR (1.35). Only estimated nets see it: the
# SPEF replaces the estimate on every net that it names and that the repairs leave as it is.
set wire_factor [expr {[info exists ::env(PTX_ECO_WIRE_FACTOR)] ? $::env(PTX_ECO_WIRE_FACTOR) : 1.35}]
foreach scene [sta::scenes] {
  set wire_r [expr {[est::wire_signal_resistance $scene] * $wire_factor}]
  set wire_c [expr {[est::wire_signal_capacitance $scene] * $wire_factor}]
  est::set_h_wire_signal_rc_cmd $scene $wire_r $wire_c
  est::set_v_wire_signal_rc_cmd $scene $wire_r $wire_c
}
utl::info FLW 950 "signal wire estimate scaled by $wire_factor for the nets that the repairs make"
estimate_parasitics -placement
foreach {corner spef} [list slow slow_1p08V_125C fast fast_1p32V_m40C] {
  read_spef -corner $corner $::env(PTX_ECO_SPEF)/$spef.spef
}

puts "After the edits, before the repairs"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/6_eco_electrical_before.rpt

if {!$ptx_shift_round} {
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}

# Pins still over their slew or capacitance limit after repair_design. It buffers a net by its Steiner
# estimate, and on a routed net much longer than that estimate it found nothing to do: in E7 and E8
# u_engine/u_sequencer/_08212_/Y kept 3.77 ns of slew (limit 2.51) on extracted parasitics. The driver
# of each such net takes a bigger size of its own kind if it is a buffer or inverter under drive 8,
# and otherwise a buf_8 beside it that drives all the net's loads. Clock nets, pads and tie cells stay.
proc ptx_residual_electrical {tag} {
  set report $::env(REPORTS_DIR)/6_eco_residual_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set nets [dict create]
  set unread 0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> name]} {
      incr unread
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  close $fh
  if {$unread} { utl::error FLW 953 "$unread violator lines of $report not understood" }
  set resized 0
  set buffered 0
  set skipped 0
  dict for {net_name net} $nets {
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
    }
    set dbnet [sta::sta_to_db_net $net]
    if {$driver eq "" || ![llength $loads] || [$dbnet getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_IOPad*" $master] || [string match "sg13g2_tie*" $master]} {
      incr skipped
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 8} {
      set bigger sg13g2_${kind}_[expr {$size < 4 ? 4 : 8}]
      replace_cell [get_cells -of_objects $driver] $bigger
      utl::info FLW 951 "[get_full_name $driver] on $net_name: $master to $bigger"
      incr resized
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ptx_eco_drive_$tag -net_name ptx_eco_drive_net_$tag
      utl::info FLW 952 "[get_full_name $driver] on $net_name ($master, [llength $loads] loads): a buf_8 beside it"
      incr buffered
    }
  }
  utl::info FLW 954 "residual slew and capacitance misses: $resized drivers resized, $buffered buffered, $skipped nets left (clock, pad, tie or no driver)"
}
if {!$ptx_shift_round} {
ptx_residual_electrical r[expr {[info exists ::env(PTX_ECO_ROUND)] ? $::env(PTX_ECO_ROUND) : 0}]
# Sign-off read the lanes' worst path 0.17 ns worse than this session's two-corner view did (run E4)
set setup_margin [expr {[info exists ::env(PTX_ECO_SETUP_MARGIN)] ? $::env(PTX_ECO_SETUP_MARGIN) : 0.2}]
# The last round repairs setup by sizing, pin swaps and cloning alone: buffers that it inserts are
# routed after its view, and no later round reads them extracted (run 9: the second round's chains)
set setup_args {}
# With the lane guide on, every round repairs setup that way: on the guided chip (run G13) the first
# round's new nets were routed around the full centre, up to 7 times their bounding box, and read by the
# sign-off at up to 6 times the estimate that the repair had used (runs/guide_13.rst); resized cells keep
# their nets and routes.
if {([info exists ::env(PTX_ECO_LAST)] && $::env(PTX_ECO_LAST)) ||
    ([info exists ::env(PTX_LANE_GUIDE)] && $::env(PTX_LANE_GUIDE))} { lappend setup_args -skip_buffering }
# With the lane guide on, the setup repair keeps every buffer: on the guided chip (run G13) it removed
# two, and OpenROAD's incremental global routing then failed to join the two nets' routes at the
# removed buffer (GRT-0703, design review C13; R11b stopped in the same code on a segmentation fault).
# Run 9's rounds, without the guide, removed none, and with the guide off this changes nothing.
if {[info exists ::env(PTX_LANE_GUIDE)] && $::env(PTX_LANE_GUIDE)} { lappend setup_args -skip_buffer_removal }
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_args
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Clock pins over the slew limit
# The sign-off holds register clock pins to 150 ps at the typical corner. In run C17 five far sinks of
# each of several sample FIFO entries' leaf nets read up to 175 ps there (0.221 ns at the slow corner,
# 1.26 times), at the end of leaf wires that the tree's estimate had judged short enough. The far
# sinks of such a net get a buffer of their own beside them. Their clock then comes later, so this is
# left out of the last round, and the next round's extraction judges the new timing.
set clock_slew [expr {[info exists ::env(PTX_ECO_CLOCK_SLEW)] ? $::env(PTX_ECO_CLOCK_SLEW) : 0.17}]
set slow_sinks [dict create]
if {!([info exists ::env(PTX_ECO_LAST)] && $::env(PTX_ECO_LAST))} {
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew} continue
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set clock_buffers 0
dict for {net_name pins} $slow_sinks {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
    -buffer_name ptx_eco_clock_$clock_buffers -net_name ptx_eco_clock_$clock_buffers
  incr clock_buffers
}
utl::info FLW 957 "$clock_buffers clock buffers for [llength [concat {*}[dict values $slow_sinks]]] clock pins over $clock_slew ns"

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

# Bond pads stand 4.5 um off their I/O cells. The kit's I/O cells bring the pad net out on every metal
# as a 3 um stub with their rings 4 um further in, so a bond pad abutting the stub exits on every metal
# by 3 um, under the kit's recommended 7 um (Pad.fR, 57 markers a layer in E4). scripts/gds_finish.py
# bridges the gap on TopMetal2 alone, which then exits by 7.5 um.
set bondpad_gap [ord::microns_to_dbu 4.5]
set moved_bondpads 0
foreach pad [$block getInsts] {
  if {![string match "bondpad_*" [[$pad getMaster] getName]]} continue
  set p [$pad getBBox]
  set io ""
  foreach inst [$block getInsts] {
    if {![string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} continue
    set q [$inst getBBox]
    if {[$q xMax] < [$p xMin] || [$q xMin] > [$p xMax] || [$q yMax] < [$p yMin] || [$q yMin] > [$p yMax]} continue
    set io $q
    break
  }
  if {$io eq ""} continue
  lassign [$pad getLocation] x y
  if {[$io yMin] == [$p yMax]} {
    set y [expr {$y - $bondpad_gap}]
  } elseif {[$io yMax] == [$p yMin]} {
    set y [expr {$y + $bondpad_gap}]
  } elseif {[$io xMin] == [$p xMax]} {
    set x [expr {$x - $bondpad_gap}]
  } elseif {[$io xMax] == [$p xMin]} {
    set x [expr {$x + $bondpad_gap}]
  } else {
    continue
  }
  set status [$pad getPlacementStatus]
  $pad setPlacementStatus PLACED
  $pad setLocation $x $y
  $pad setPlacementStatus $status
  incr moved_bondpads
}
utl::info FLW 949 "$moved_bondpads bond pads moved 4.5 um off their I/O cells"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The flow's run target hides the exit status behind tee, so the caller looks for this file
close [open $::env(RESULTS_DIR)/6_1_fill.odb.eco.ok w]
