# Full scan: flops are replaced by scan flops before the power grid is built, and stitched into
# PTX_SCAN_CHAINS by location once they have places. Chain k enters on the core side of sa_data[k]
# and leaves through a mux on scan_en in front of the mo_data[k] pad.

source $::env(PTX_ROOT)/flow/setup.tcl

set ::ptx_scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc ptx_pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} { utl::error FLW 910 "pad $pad not found" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 911 "$pad/$pin is not connected" }
  return $net
}

# The scan twin has two more pins, so swapMaster refuses it: the flop is rebuilt under its own name
proc ptx_scan_replace {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} { $group addInst $twin }
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

proc ptx_scan_swap {} {
  set db [ord::get_db]
  set scan_en [ptx_pad_net u_pad_scan_en p2c]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::ptx_scan_twin $name]} {
      set inst [ptx_scan_replace $inst [$db findMaster [dict get $::ptx_scan_twin $name]]]
      incr swapped
    } elseif {[string match sg13g2_sdf* $name]} {
      incr kept
    } else {
      continue
    }
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne "NULL"} { $enable disconnect }
    $enable connect $scan_en
  }
  utl::info FLW 912 "scan: $swapped flops swapped, $kept scan flops from synthesis"
}

# Clock domain and active edge of every scan flop, from the timer
proc ptx_scan_domains {} {
  set domains {}
  foreach clock [lsort -unique $::env(PTX_SCAN_CHAINS)] {
    foreach edge {rise fall} {
      foreach cell [all_registers -edge_triggered -${edge}_clock [get_clocks $clock]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        dict set domains [$inst getName] [list $clock $edge]
      }
    }
  }
  return $domains
}

# A first synchronizer stage takes its D from another domain, a port or a constant
proc ptx_first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 1 }
  set own [lindex [dict get $domains [$inst getName]] 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master] || [string match sg13g2_IOPad* $master]} { return 1 }
    if {[dict exists $domains [$driver getName]] && [lindex [dict get $domains [$driver getName]] 0] ne $own} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Serpentine order in bands of rows
proc ptx_serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc ptx_scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set domains [ptx_scan_domains]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  set unclocked {}
  foreach inst $flops {
    if {![dict exists $domains [$inst getName]]} { lappend unclocked [$inst getName] }
  }
  if {[llength $unclocked]} {
    utl::error FLW 913 "scan: [llength $unclocked] flops on no chain clock, first [lindex $unclocked 0]"
  }

  # Split each clock's flops over its chains by x, so that chains stay local
  set chains $::env(PTX_SCAN_CHAINS)
  set members {}
  foreach clock [lsort -unique $chains] {
    set indices [lsearch -all -exact $chains $clock]
    set mine [lsort -integer -index 0 [lmap inst $flops {
      if {[lindex [dict get $domains [$inst getName]] 0] ne $clock} continue
      list [lindex [$inst getLocation] 0] $inst
    }]]
    set count [llength $mine]
    set parts [llength $indices]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      dict set members [lindex $indices $part] [lmap item [lrange $mine $first $last] { lindex $item 1 }]
    }
  }

  set scan_en [ptx_pad_net u_pad_scan_en p2c]
  set mux_master [$db findMaster sg13g2_mux2_1]
  set band [ptx_um 40]
  set report {}
  for {set k 0} {$k < [llength $chains]} {incr k} {
    set insts [dict get $members $k]
    if {![llength $insts]} { utl::error FLW 914 "scan: chain $k has no flops" }

    # Falling-edge flops (mo_clk divider, spi_miso) lead, rising-edge ones follow in serpentine order
    set falling {}
    set rising {}
    foreach inst $insts {
      if {[lindex [dict get $domains [$inst getName]] 1] eq "fall"} { lappend falling $inst } else { lappend rising $inst }
    }
    set order [concat [ptx_serpentine $falling $band] [ptx_serpentine $rising $band]]

    # Never end on a first synchronizer stage
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
      if {![ptx_first_stage [lindex $order $i] $domains]} break
    }
    if {$i < 0} { utl::error FLW 915 "scan: chain $k holds only first synchronizer stages" }
    set tail [lindex $order $i]
    set order [concat [lreplace $order $i $i] [list $tail]]

    set previous [ptx_pad_net u_pad_sa_data_$k p2c]
    foreach inst $order {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "ptx_scan_q_[$inst getId]"]
        $output connect $previous
      }
    }

    # Scan-out mux in front of the pad
    set pad [$block findInst u_pad_mo_data_$k]
    set pad_in [$pad findITerm c2p]
    set functional [$pad_in getNet]
    set mux [odb::dbInst_create $block $mux_master ptx_scan_out_$k]
    set out_net [odb::dbNet_create $block ptx_scan_out_net_$k]
    $pad_in disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $scan_en
    [$mux findITerm X] connect $out_net
    $pad_in connect $out_net
    set box [$pad getBBox]
    set core [$block getCoreArea]
    $mux setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMin] + [ptx_um 5]}]
    $mux setPlacementStatus PLACED

    lappend report [format "chain %d %-8s %5d flops  head %s  tail %s" $k [lindex $chains $k] \
      [llength $order] [[lindex $order 0] getName] [$tail getName]]
  }
  foreach line $report { utl::info FLW 916 $line }
  if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
    puts $file [join $report \n]
    close $file
  }
}

# Swap while no cell is placed, stitch once they are
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst isPlaced]} { set placed 1; break }
}
if {$placed} { ptx_scan_stitch } else { ptx_scan_swap }
