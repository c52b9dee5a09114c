# Register stages and slack of every bank's access path, traced in the netlist (env PTX_ODB and others)

proc fail {text} {
  puts "bank_latency: FAIL, $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set root [setting PTX_ROOT [file dirname [file dirname [file normalize [info script]]]]]
set odb_file [need_file [setting PTX_ODB]]
set sdc_file [need_file [setting PTX_SDC $root/flow/ptx_top.sdc]]
set clocks [setting PTX_CLOCKS propagated]
set note [setting PTX_NOTE none]
set expected_edges 5
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist

if {$clocks ni {ideal propagated}} { fail "PTX_CLOCKS is $clocks, not ideal or propagated" }
set_thread_count [setting PTX_THREADS 2]

# Libraries by corner. The kit has the SRAMs' fast view at -55 C only, so it stands in for -40 C.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners slow fast
foreach {corner files} $corner_files {
  lassign $files stdcell io sram
  read_liberty -corner $corner [need_file $platform/lib/$stdcell.lib]
  read_liberty -corner $corner [need_file $platform/lib/$io.lib]
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty -corner $corner [need_file $sram_lib/${macro}_$sram.lib]
  }
}

read_db $odb_file

# Constraints in functional mode
set ::env(PTX_MODE) func
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc_file

# Parasitics: the sign-off's SPEF per corner where given, else placement estimates
set spef_slow [setting PTX_SPEF_SLOW none]
set spef_fast [setting PTX_SPEF_FAST none]
if {$spef_slow ne "none" && $spef_fast ne "none"} {
  read_spef -corner slow [need_file $spef_slow]
  read_spef -corner fast [need_file $spef_fast]
  set parasitics "SPEF ([file tail $spef_slow], [file tail $spef_fast])"
} elseif {$spef_slow ne "none" || $spef_fast ne "none"} {
  fail "give PTX_SPEF_SLOW and PTX_SPEF_FAST together"
} else {
  source [need_file $root/flow/setrc.tcl]
  estimate_parasitics -placement
  set parasitics "the placement estimate"
}

# Netlist walk
set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [[$inst getMaster] getName]]
}

proc is_lane {inst} {
  return [regexp {^u_engine/gen_lane[^/]*u_lane/} [$inst getName]]
}

# Pipeline registers sit in a bank or in the crossbar. A register of any other requester ends
# the walk without counting, because its read data does not go on to a lane.
proc is_pipeline {inst} {
  return [regexp {^u_engine/(u_bank_\d|u_xbar)/} [$inst getName]]
}

proc data_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {[is_register [$iterm getInst]]} { return [expr {$pin eq "D"}] }
  return [expr {[$iterm isInputSignal] && ![string match *CLK* $pin]}]
}

# Registers and macros that drive the given input pins through logic
proc fanin_registers {iterms} {
  set found [dict create]
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] $inst
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend work $input }
        }
      }
    }
  }
  return [dict values $found]
}

# Registers whose data pins the given output pins reach through logic
proc fanout_registers {iterms} {
  set found [dict create]
  set seen [dict create]
  set work $iterms
  while {[llength $work]} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[is_register $inst]} {
        if {[data_pin $load]} { dict set found [$inst getName] $inst }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend work $output }
        }
      }
    }
  }
  return [dict values $found]
}

proc outputs {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
  }
  return $pins
}

proc data_inputs {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [data_pin $iterm] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
    }
  }
  return $pins
}

# Walk one way from the SRAM, register level by register level, until the lanes are reached.
# Returns the list of levels, each a list of registers, and the set of depths at which lanes appear.
proc walk {start direction} {
  set levels {}
  set lane_depths {}
  set frontier $start
  for {set depth 1} {$depth <= 6 && [llength $frontier]} {incr depth} {
    if {$direction eq "back"} {
      set reached [fanin_registers [data_inputs $frontier]]
    } else {
      set reached [fanout_registers [outputs $frontier]]
    }
    set lanes {}
    set pipeline {}
    foreach inst $reached {
      if {[is_lane $inst]} {
        lappend lanes $inst
      } elseif {[is_pipeline $inst] && ![[$inst getMaster] isBlock]} {
        lappend pipeline $inst
      }
    }
    if {[llength $lanes]} { lappend lane_depths $depth }
    lappend levels [list $pipeline $lanes]
    set frontier $pipeline
  }
  return [list $levels [lsort -unique -integer $lane_depths]]
}

# Where a set of registers sits, lanes folded into one entry
proc places {insts} {
  set count [dict create]
  foreach inst $insts {
    regsub {/[^/]*$} [$inst getName] "" parent
    regsub {gen_lane\\?\[\d+\\?\]} $parent {gen_lane[*]} parent
    regsub {^u_engine/} $parent "" parent
    dict incr count $parent
  }
  return [join [lmap {parent number} $count { string cat "$parent ($number)" }] ", "]
}

proc pins_of {insts names} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[lsearch -glob $names $name] >= 0 && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# Names go to STA as one string, which it splits as a list, so the escaped brackets of the
# database names come through as plain brackets
proc cells_of {insts} {
  return [get_cells [join [lmap inst $insts { $inst getName }] " "]]
}

proc worst_slack {from to delay corner} {
  set paths [find_timing_paths -from [cells_of $from] -to $to -path_delay $delay -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

# Banks
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp {^u_engine/u_bank_(\d)/} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "banks found: [lsort -integer [dict keys $banks]], not 0 to 7"
}

set failures 0
set findings {}
set rows {}
puts "bank_latency: [file tail $odb_file], $clocks clocks, parasitics from $parasitics"
foreach index {0 1 2 3 4 5 6 7} {
  set sram [dict get $banks $index]
  lassign [walk [list $sram] back] back_levels back_depths
  lassign [walk [list $sram] forward] forward_levels forward_depths

  # Stages from the lane address register to the lane read-data register
  set stages {}
  set back_depth [lindex $back_depths 0]
  set forward_depth [lindex $forward_depths 0]
  if {[llength $back_depths] == 1 && [llength $forward_depths] == 1} {
    lappend stages [list "lane address" [lindex $back_levels [expr {$back_depth - 1}] 1]]
    for {set depth [expr {$back_depth - 1}]} {$depth >= 1} {incr depth -1} {
      lappend stages [list "bank request" [lindex $back_levels [expr {$depth - 1}] 0]]
    }
    lappend stages [list "SRAM" [list $sram]]
    for {set depth 1} {$depth < $forward_depth} {incr depth} {
      lappend stages [list [expr {$depth == 1 ? "bank read data" : "return"}] [lindex $forward_levels [expr {$depth - 1}] 0]]
    }
    lappend stages [list "lane read data" [lindex $forward_levels [expr {$forward_depth - 1}] 1]]
  }
  set edges [expr {[llength $stages] - 1}]
  set problems {}
  if {$edges == $expected_edges} {
    set edges_text "$edges edges"
  } elseif {$edges > 0} {
    set edges_text "$edges edges"
    lappend problems "$edges edges, documented $expected_edges"
  } else {
    set edges_text "lanes at [join $back_depths /] registers before and [join $forward_depths /] after the SRAM"
    lappend problems "$edges_text, documented 2 and 3"
  }
  puts ""
  puts "bank $index ([$sram getName]): $edges_text"
  if {[llength $stages]} {
    set where [places [lindex $stages 0 1]]
    puts [format "  %d  %-15s %9s %9s  %s" 0 "lane address" - - $where]
    lappend rows [list $index 0 "lane address" - - $where]
  }

  # Slack of each stage into the next
  for {set edge 1} {$edge < [llength $stages]} {incr edge} {
    lassign [lindex $stages [expr {$edge - 1}]] from_label from_insts
    lassign [lindex $stages $edge] to_label to_insts
    if {$to_label eq "SRAM"} {
      set to [pins_of $to_insts {A_ADDR* A_DIN* A_MEN A_WEN A_REN}]
    } else {
      set to [pins_of $to_insts D]
    }
    set setup [worst_slack $from_insts $to max slow]
    set hold [worst_slack $from_insts $to min fast]
    if {$setup eq "" || $hold eq ""} {
      lappend problems "no timed path into edge $edge"
    } elseif {$setup < 0 || $hold < 0} {
      lappend problems "negative slack into edge $edge"
    }
    set where [expr {$to_label eq "SRAM" ? [$sram getName] : [places $to_insts]}]
    set shown_setup [if {$setup eq ""} { string cat none } { string cat $setup }]
    set shown_hold [if {$hold eq ""} { string cat none } { string cat $hold }]
    puts [format "  %d  %-15s %9s %9s  %s" $edge $to_label $shown_setup $shown_hold $where]
    lappend rows [list $index $edge $to_label $shown_setup $shown_hold $where]
  }
  if {[llength $problems]} {
    incr failures
    lappend findings "bank $index: [join $problems {; }]"
    puts "  FAIL  bank $index: [join $problems {; }]"
  }
}

# Hand-off note
if {$note ne "none"} {
  set out [open $note w]
  puts $out ".. Generated by scripts/bank_latency.tcl (make bank-latency); do not edit."
  puts $out ""
  puts $out "Bank latency"
  puts $out "============"
  puts $out ""
  puts $out "Every bank was traced in [file tail $odb_file] from the lane address register to the lane"
  puts $out "read-data register. Setup slack is at the slow corner and hold slack at the fast corner,"
  puts $out "with $clocks clocks and parasitics from $parasitics, in functional mode."
  puts $out ""
  puts $out "====  ====  ===============  =========  ========  ============================================="
  puts $out "Bank  Edge  Register         Setup ns   Hold ns   Registers"
  puts $out "====  ====  ===============  =========  ========  ============================================="
  foreach row $rows {
    lassign $row index edge label setup hold where
    puts $out [format "%-4s  %-4s  %-15s  %-9s  %-8s  ``%s``" $index $edge $label $setup $hold $where]
  }
  puts $out "====  ====  ===============  =========  ========  ============================================="
  puts $out ""
  if {$failures} {
    puts $out "$failures of 8 banks fail, for a stage count other than $expected_edges edges or a negative slack:"
    puts $out ""
    foreach finding $findings { puts $out "* $finding" }
  } else {
    puts $out "Every bank takes $expected_edges edges, and no stage has a negative slack."
  }
  close $out
  puts ""
  puts "bank_latency: wrote $note"
}

puts ""
if {$failures} {
  fail "$failures of 8 banks"
}
puts "bank_latency: PASS, 8 banks of $expected_edges edges, no negative slack"
