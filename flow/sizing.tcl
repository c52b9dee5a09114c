# Setup repair by cell sizing alone, on whatever parasitics the session holds (flow/eco_size.tcl reads
# the sign-off's SPEF and no estimate). Only names and numbers are kept between timing updates: a path
# object that the timer returned goes stale at its next update (a crash in Path::vertex, E9e's second try).
#
# For each endpoint whose setup slack lies under PTX_SIZE_MARGIN (ns, default 0.08), worst first, each
# cell on its worst path may take another size of its own kind, and each other load of a net on that
# path a smaller one. Of the moves tried, the one that most raises the sum of the endpoints' shortfalls
# under the margin is kept, as long as hold stays at or above the lower of its slack before and
# PTX_SIZE_HOLD_FLOOR (ns, default 0.03) and no slew or capacitance limit breaks anew. An endpoint
# with no such move left is given up. At most PTX_SIZE_MOVES (default 200) cells change. Cells on
# long nets keep their size (see ptx_size_short_nets).

proc ptx_size_env {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Sizes of a cell's own kind: sg13g2_KIND_N with the same KIND, the flow's dont-use cells aside.
# Sequential cells, clock gates, ties, fillers, diodes, tri-state drivers and pads keep their size.
proc ptx_size_kinds {} {
  set kinds [dict create]
  foreach cell [get_lib_cells sg13g2_*] {
    set name [get_name $cell]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> kind size]} continue
    if {[regexp {^sg13g2_(s?dfr|dl|s?lgcp|tie|fill|decap|antenna|ebufn|einvn|sighold|dlygate)} $name]} continue
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {$banned} continue
    dict set kinds $kind $size $name
  }
  return $kinds
}

# {KIND SIZE} of a master that may change size, else {}
proc ptx_size_of {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} { return {} }
  if {![dict exists $::ptx_size_kinds $kind $size]} { return {} }
  if {[dict size [dict get $::ptx_size_kinds $kind]] < 2} { return {} }
  return [list $kind $size]
}

# Instance name -> master name, if the instance may change size (no clock net, not dont_touch).
# Names are the timer's: the database escapes brackets, and get_cells reads them as patterns.
proc ptx_size_master {inst_name} {
  set cell [sta::find_instance $inst_name]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch]} { return "" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
  }
  set master [[$inst getMaster] getName]
  if {[ptx_size_of $master] eq ""} { return "" }
  return $master
}
# A resized cell's nets are routed again, and a long net can come back longer: in E9e the
# 440 um net into u_engine/gen_lane[1].u_lane/fanout23311 (buf_8 to buf_16) went from 75 to 110 fF,
# and the path gained 64 ps of the 113 ps that the sizing's view had given it. A cell with a net
# whose pins span more than PTX_SIZE_MAX_NET_UM (half perimeter, default 300 um) keeps its size.
proc ptx_size_short_nets {inst_name} {
  if {[dict exists $::ptx_size_short $inst_name]} { return [dict get $::ptx_size_short $inst_name] }
  set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
  set short 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [[$term getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[ord::dbu_to_microns $span] > $::ptx_size_max_net} { set short 0 }
  }
  dict set ::ptx_size_short $inst_name $short
  return $short
}
proc ptx_size_replace {inst_name master} {
  replace_cell [sta::find_instance $inst_name] $master
}

# The sum of the setup shortfalls under the margin, and {endpoint slack} of each endpoint under it,
# worst first
proc ptx_size_shortfall {} {
  set sum 0.0
  set ends {}
  foreach pe [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $::ptx_size_margin -sort_by_slack] {
    set slack [get_property $pe slack]
    set sum [expr {$sum + $slack - $::ptx_size_margin}]
    lappend ends [list [get_full_name [get_property $pe endpoint]] $slack]
  }
  return [list $sum $ends]
}

# Pin names of the worst setup path to an endpoint
proc ptx_size_path_pins {end_name} {
  set pins {}
  set pe [lindex [find_timing_paths -path_delay max -to [sta::find_pin $end_name] -group_path_count 1 \
                    -endpoint_path_count 1] 0]
  if {$pe eq ""} { return {} }
  foreach pt [get_property $pe points] {
    lappend pins [get_full_name [get_property $pt pin]]
  }
  return $pins
}

proc ptx_size_limits {} {
  # Fanout does not change with a cell's size, and sta::max_fanout_violation_count crashed in the
  # flow's two-corner session (segmentation fault in sta::CheckFanouts::check), so slew and capacitance
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc ptx_size_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# The moves for one endpoint's worst path: {instance master} pairs
proc ptx_size_moves {end_name} {
  set path_pins [ptx_size_path_pins $end_name]
  set on_path [dict create]
  foreach name $path_pins { dict set on_path $name 1 }
  set seen [dict create]
  set moves {}
  foreach name $path_pins {
    # Output pins of cells on the path (ports aside)
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [$pin is_top_level_port]} continue
    if {[sta::pin_direction $pin] ne "output"} continue
    set inst_name [get_full_name [get_cells -of_objects $pin]]
    set master [ptx_size_master $inst_name]
    if {$master ne "" && ![dict exists $seen $inst_name] && [ptx_size_short_nets $inst_name]} {
      dict set seen $inst_name 1
      lassign [ptx_size_of $master] kind size
      dict for {other other_master} [dict get $::ptx_size_kinds $kind] {
        if {$other != $size} { lappend moves [list $inst_name $other_master] }
      }
    }
    # Other loads of the net that this pin drives, one size smaller or more
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {[$load is_top_level_port] || [sta::pin_direction $load] ne "input"} continue
      if {[dict exists $on_path [get_full_name $load]]} continue
      set load_inst [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $seen "load:$load_inst"]} continue
      dict set seen "load:$load_inst" 1
      set load_master [ptx_size_master $load_inst]
      if {$load_master eq "" || ![ptx_size_short_nets $load_inst]} continue
      lassign [ptx_size_of $load_master] kind size
      dict for {other other_master} [dict get $::ptx_size_kinds $kind] {
        if {$other < $size} { lappend moves [list $load_inst $other_master] }
      }
    }
  }
  return [lsort -unique $moves]
}

proc ptx_size_paths {} {
  set ::ptx_size_margin [ptx_size_env PTX_SIZE_MARGIN 0.08]
  set hold_floor_limit [ptx_size_env PTX_SIZE_HOLD_FLOOR 0.03]
  set max_moves [ptx_size_env PTX_SIZE_MOVES 200]
  set ::ptx_size_max_net [ptx_size_env PTX_SIZE_MAX_NET_UM 300]
  set ::ptx_size_short [dict create]
  set ::ptx_size_kinds [ptx_size_kinds]

  set limits0 [ptx_size_limits]
  lassign [ptx_size_shortfall] score ends
  set hold0 [ptx_size_hold]
  set setup0 [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 960 "sizing: [llength $ends] endpoints under +$::ptx_size_margin ns, shortfall\
    [format %.4f $score] ns, setup [format %.4f $setup0] ns, hold [format %.4f $hold0] ns,\
    slew/capacitance misses $limits0"
  set hold_floor [expr {min($hold0, $hold_floor_limit)}]
  set count 0
  set given_up [dict create]
  while {$count < $max_moves} {
    set target ""
    foreach end $ends {
      if {![dict exists $given_up [lindex $end 0]]} { set target [lindex $end 0]; break }
    }
    if {$target eq ""} break
    set ranked {}
    foreach move [ptx_size_moves $target] {
      lassign $move inst_name new_master
      set old_master [ptx_size_master $inst_name]
      ptx_size_replace $inst_name $new_master
      set new_score [lindex [ptx_size_shortfall] 0]
      set hold [ptx_size_hold]
      ptx_size_replace $inst_name $old_master
      if {$new_score > $score + 0.0005 && $hold >= $hold_floor} {
        lappend ranked [list $new_score $inst_name $old_master $new_master]
      }
    }
    set kept 0
    foreach choice [lsort -real -decreasing -index 0 $ranked] {
      lassign $choice new_score inst_name old_master new_master
      ptx_size_replace $inst_name $new_master
      set worse 0
      foreach now [ptx_size_limits] before $limits0 {
        if {$now > $before} { set worse 1 }
      }
      if {$worse} {
        ptx_size_replace $inst_name $old_master
        continue
      }
      utl::info FLW 961 "sizing for $target: $inst_name $old_master to $new_master, shortfall\
        [format %.4f $score] to [format %.4f $new_score] ns"
      set kept 1
      incr count
      break
    }
    if {!$kept} {
      utl::info FLW 962 "sizing: no move left for $target"
      dict set given_up $target 1
    }
    lassign [ptx_size_shortfall] score ends
  }
  utl::info FLW 963 "sizing: $count cells resized; [llength $ends] endpoints under +$::ptx_size_margin ns,\
    shortfall [format %.4f $score] ns, setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    hold [format %.4f [ptx_size_hold]] ns, slew/capacitance misses [ptx_size_limits]"
  return $count
}
