# Setup repair by moving cells, on extracted parasitics with the moved cells' nets estimated
# (flow/eco_move.tcl). Uses the shortfall, hold and limit procedures of flow/sizing.tcl.
#
# Moving a cell in the database leaves its nets' extracted parasitics in place (checked on G13f:
# the slack to gen_lane[0] acc2[52] stayed -0.1227 ns with u_engine/gen_lane[0].u_lane/_21200_
# 20 um either side), so every move estimates the moved cell's nets again from the placement
# (est::estimate_parasitic_net) before it is judged. Each candidate is judged against the same cell
# with its nets estimated where it stands, so the estimate's own error does not count as a gain
# (at its own place the estimate read -0.1231 ns where the SPEF read -0.1227 ns).
#
# The stage acts only when the extraction shows a setup miss. Then, for each endpoint under
# PTX_MOVE_MARGIN (ns, default 0.05), worst first, one pass runs along its worst path: each
# combinational cell on it with a net over PTX_MOVE_MIN_NET_UM (half perimeter, default 30 um) may move to one of: the centre of its nets' median box (the place that
# least wire reaches, its own pins aside), a half and a quarter of the way there, and half way to the
# cell before it and to the cell after it on the path; at most PTX_MOVE_MAX_UM (default 60 um) from
# where it stands, and each candidate is legalised (every other cell locked) before it is judged. The
# candidate that most raises the sum of the endpoints' shortfalls under the
# margin is kept, if hold stays at or above the lower of its slack before and PTX_SIZE_HOLD_FLOOR
# (default 0.03 ns) and no slew or capacitance limit breaks anew. An endpoint whose pass moves nothing
# is given up. At most PTX_MOVE_CELLS (default 20) cells move. Flops, clock cells, pads, macros and
# fixed cells stay where they are.
#
# Known weakness (run G13g, runs/guide_15.rst): a cell judged and left where it stands keeps its nets
# estimated, and the estimate of a long net can lie far from its extraction, so the view drifts from
# the sign-off's as the stage goes on: on G13f the sum of the shortfalls under the margin went from
# -0.90 ns (extraction) through -0.32 ns to -5.66 ns at the next endpoint's first baseline. Each
# candidate is judged against its own baseline, but the endpoints chosen and the moves' sizes rest on
# that view. It also takes about 8 s per candidate (every delay invalidated). In the second round on
# the guided chip (G13j, runs/guide_16.rst) the first baseline read -5.49 ns where the extraction read
# -0.135 ns, and the round went on to endpoints that only its view put under the margin; the
# extraction of its routed result read +0.065 ns. The default of 20 cells (60 before G13h) bounds a
# round's drift and time; a round's outcome is known only from the next extraction.

proc ptx_move_env {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# The database instance of a cell that may move, else ""
proc ptx_move_inst {inst_name} {
  set cell [sta::find_instance $inst_name]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set inst [sta::sta_to_db_inst $cell]
  # Placed cells are locked while cells move (ptx_move_paths); those that were placed before may move
  if {[$inst isDoNotTouch] || ![dict exists $::ptx_move_placed $inst]} { return "" }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} { return "" }
  if {[regexp {^sg13g2_(s?dfr|dl|s?lgcp|tie|fill|decap|antenna|sighold)} [$master getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  return $inst
}

# The timer's nets of a cell's signal pins
proc ptx_move_nets {inst_name} {
  set nets {}
  foreach pin [get_pins -quiet -of_objects [sta::find_instance $inst_name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets $net }
  }
  return $nets
}

# Estimate a cell's nets again from the placement as it stands. The timer does not see a net's new
# estimate until its delays are invalidated (G13f: -0.1227 ns before, -0.1036 ns after, for one move)
proc ptx_move_estimate {inst_name} {
  foreach net [ptx_move_nets $inst_name] {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet isSpecial] || [$dbnet getSigType] ne "SIGNAL"} continue
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# Centre of a cell (database units)
proc ptx_move_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A locked cell's origin cannot change (ODB-0359), so it is placed, moved and locked again. The
# legaliser sets a cell's orientation for the row it lands in, so a place is its origin and its
# orientation: run G13h set origins alone and left three moved cells flipped against their rows,
# their supply pins off the rails (PSM-0069 in the flow's final report). The orientation goes first: set
# after the origin, it shifted the cell and the placement check failed (DPL-0033, in a trial run)
proc ptx_move_set {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

proc ptx_move_place {inst} {
  return [concat [$inst getLocation] [$inst getOrient]]
}

# Whether a cell lies in a row with an orientation that fits the row (R0 or MY in an R0 row, MX or
# R180 in an MX row)
proc ptx_move_row_fits {inst} {
  lassign [$inst getLocation] x y
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y || $x < [$box xMin] || $x >= [$box xMax]} continue
    set fits [dict create R0 {R0 MY} MX {MX R180}]
    return [expr {[lsearch [dict get $fits [$row getOrient]] [$inst getOrient]] >= 0}]
  }
  return 0
}

proc ptx_move_to {inst x y} {
  set box [$inst getBBox]
  ptx_move_set $inst [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}] [$inst getOrient]
}

# Centre of the median box of a cell's signal nets, its own pins aside; {} if it has none
proc ptx_move_median {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set nx {}
    set ny {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [ptx_move_centre [$term getInst]] x y }
      lappend nx $x
      lappend ny $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend nx $x; lappend ny $y }
    }
    if {[llength $nx] == 0} continue
    lappend xs [tcl::mathfunc::min {*}$nx] [tcl::mathfunc::max {*}$nx]
    lappend ys [tcl::mathfunc::min {*}$ny] [tcl::mathfunc::max {*}$ny]
  }
  if {[llength $xs] == 0} { return {} }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set k [expr {[llength $xs] / 2}]
  return [list [expr {([lindex $xs [expr {$k - 1}]] + [lindex $xs $k]) / 2}] \
            [expr {([lindex $ys [expr {$k - 1}]] + [lindex $ys $k]) / 2}]]
}

# Candidate centres for one cell: {x y} pairs within the distance bound
proc ptx_move_candidates {inst before after} {
  lassign [ptx_move_centre $inst] x0 y0
  set targets {}
  set median [ptx_move_median $inst]
  if {$median ne {}} {
    lassign $median mx my
    foreach f {1.0 0.5 0.25} { lappend targets [list $f $mx $my] }
  }
  foreach other [list $before $after] {
    if {$other eq ""} continue
    lassign [ptx_move_centre $other] ox oy
    lappend targets [list 0.5 $ox $oy]
  }
  set max [ord::microns_to_dbu $::ptx_move_max_um]
  set out {}
  foreach target $targets {
    lassign $target f tx ty
    set dx [expr {($tx - $x0) * $f}]
    set dy [expr {($ty - $y0) * $f}]
    set d [expr {abs($dx) + abs($dy)}]
    if {$d < [ord::microns_to_dbu 2]} continue
    if {$d > $max} {
      set dx [expr {$dx * $max / $d}]
      set dy [expr {$dy * $max / $d}]
    }
    lappend out [list [expr {round($x0 + $dx)}] [expr {round($y0 + $dy)}]]
  }
  return [lsort -unique $out]
}

# Half perimeter (um) of a cell's longest signal net
proc ptx_move_span {inst} {
  set span 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    set span [expr {max($span, [$box dx] + [$box dy])}]
  }
  return [ord::dbu_to_microns $span]
}

# Legalise one cell where it stands, every other cell being locked
proc ptx_move_legalise {inst} {
  $inst setPlacementStatus PLACED
  detailed_placement
  $inst setPlacementStatus LOCKED
}

# Cells on the worst path to an endpoint that may move: {name inst before after}, in path order
proc ptx_move_path_cells {end_name} {
  set names {}
  foreach pin_name [ptx_size_path_pins $end_name] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} continue
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $names end] ne $inst_name} { lappend names $inst_name }
  }
  set cells {}
  set n [llength $names]
  for {set i 0} {$i < $n} {incr i} {
    set inst [ptx_move_inst [lindex $names $i]]
    if {$inst eq "" || [ptx_move_span $inst] < $::ptx_move_min_net_um} continue
    set before ""
    set after ""
    if {$i > 0} { set before [sta::sta_to_db_inst [sta::find_instance [lindex $names [expr {$i - 1}]]]] }
    if {$i < $n - 1} { set after [sta::sta_to_db_inst [sta::find_instance [lindex $names [expr {$i + 1}]]]] }
    lappend cells [list [lindex $names $i] $inst $before $after]
  }
  return $cells
}

# Returns the names of the cells moved
proc ptx_move_paths {} {
  set ::ptx_size_margin [ptx_move_env PTX_MOVE_MARGIN 0.05]
  set hold_floor_limit [ptx_move_env PTX_SIZE_HOLD_FLOOR 0.03]
  set max_cells [ptx_move_env PTX_MOVE_CELLS 20]
  set ::ptx_move_max_um [ptx_move_env PTX_MOVE_MAX_UM 60]
  set ::ptx_move_min_net_um [ptx_move_env PTX_MOVE_MIN_NET_UM 30]
  # Every placed cell is locked while cells move, so that legalising one cell moves no other
  set locked {}
  set ::ptx_move_placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set ::ptx_move_placed $inst 1
    }
  }

  set limits0 [ptx_size_limits]
  lassign [ptx_size_shortfall] score ends
  set hold0 [ptx_size_hold]
  utl::info FLW 970 "moving: [llength $ends] endpoints under +$::ptx_size_margin ns, shortfall\
    [format %.4f $score] ns, setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    hold [format %.4f $hold0] ns, slew/capacitance misses $limits0"
  set hold_floor [expr {min($hold0, $hold_floor_limit)}]
  set moved [dict create]
  set tried [dict create]
  set given_up [dict create]
  set passes 0
  while {[dict size $moved] < $max_cells && $passes < 400} {
    incr passes
    set target ""
    foreach end $ends {
      if {![dict exists $given_up [lindex $end 0]]} { set target [lindex $end 0]; break }
    }
    if {$target eq ""} break
    # One pass along the target's worst path: each cell not yet judged for this target where it
    # stands takes its best candidate, if that gains
    set kept 0
    foreach cell [ptx_move_path_cells $target] {
      if {[dict size $moved] >= $max_cells} break
      lassign $cell name inst before after
      set key "$target|$name@[$inst getLocation]"
      if {[dict exists $tried $key]} continue
      dict set tried $key 1
      set start [ptx_move_place $inst]
      lassign $start lx ly
      # Baseline: the cell where it stands, its nets estimated
      ptx_move_estimate $name
      set base [lindex [ptx_size_shortfall] 0]
      set best {}
      foreach candidate [ptx_move_candidates $inst $before $after] {
        lassign $candidate cx cy
        ptx_move_to $inst $cx $cy
        ptx_move_legalise $inst
        ptx_move_estimate $name
        set new_score [lindex [ptx_size_shortfall] 0]
        set gain [expr {$new_score - $base}]
        if {$gain > 0.0005 && ($best eq {} || $gain > [lindex $best 0]) && [ptx_size_hold] >= $hold_floor} {
          set worse 0
          foreach now [ptx_size_limits] before_limit $limits0 {
            if {$now > $before_limit} { set worse 1 }
          }
          if {!$worse} { set best [list $gain [ptx_move_place $inst] $new_score] }
        }
        ptx_move_set $inst {*}$start
      }
      if {$best eq {}} {
        ptx_move_estimate $name
        continue
      }
      lassign $best gain location new_score
      ptx_move_set $inst {*}$location
      ptx_move_estimate $name
      if {![dict exists $moved $name]} { dict set moved $name [list $lx $ly] }
      set kept 1
      utl::info FLW 971 "moving for $target: $name from [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]\
        to [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] um\
        [lindex $location 2] (was [lindex $start 2]), shortfall [format %.4f $base] to [format %.4f $new_score] ns"
    }
    if {!$kept} {
      utl::info FLW 972 "moving: no move left for $target"
      dict set given_up $target 1
    }
    lassign [ptx_size_shortfall] score ends
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 973 "moving: [dict size $moved] cells moved; [llength $ends] endpoints under\
    +$::ptx_size_margin ns, shortfall [format %.4f $score] ns, setup\
    [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.4f [ptx_size_hold]] ns,\
    slew/capacitance misses [ptx_size_limits]"
  return [dict keys $moved]
}
