# Placement keep-outs as locked instances while the global placer runs with the lane guide.
#
# The global placer of OpenROAD 26Q2 charges every placement blockage of the core to each guide
# region, wherever the blockage lies: with the 2.04 mm2 of SRAM halos and bank channels the
# 1.1 mm2 lane region came out with a negative free area and the placer diverged (GPL-0302,
# GPL-0307). Fixed instances are charged only to the region whose group holds them. So, for the
# placer alone, each blockage becomes locked instances of empty BLOCK masters that cover its
# outline less the SRAM that it surrounds, and afterwards the blockages come back as they were
# (hard or soft) and the instances, masters and their library go. Without a guide region nothing
# changes.

set ::ptx_keepout_lib ptx_keepout

# Rectangles of box minus an inner box that it contains (a ring of up to four)
proc ptx_ring {x0 y0 x1 y1 ix0 iy0 ix1 iy1} {
  set rects {}
  if {$iy0 > $y0} { lappend rects [list $x0 $y0 $x1 $iy0] }
  if {$iy1 < $y1} { lappend rects [list $x0 $iy1 $x1 $y1] }
  if {$ix0 > $x0} { lappend rects [list $x0 $iy0 $ix0 $iy1] }
  if {$ix1 < $x1} { lappend rects [list $ix1 $iy0 $x1 $iy1] }
  return $rects
}

proc ptx_keepouts_to_insts {} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} { return }
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  # The masters come from a LEF file, which the timing graph reads with them (a master made in
  # the database alone has no cell in the timing network, and the graph build crashes on it)
  set shapes {}
  set count 0
  set blockages [$block getBlockages]
  foreach blockage $blockages {
    if {[$blockage getInstance] ne "NULL" || [$blockage getMaxDensity] != 0.0} {
      utl::error FLW 921 "keep-outs: only plain blockages are converted"
    }
    set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
    set box [$blockage getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set rects [list [list $x0 $y0 $x1 $y1]]
    foreach mbox $macros {
      if {[$mbox xMin] >= $x0 && [$mbox yMin] >= $y0 && [$mbox xMax] <= $x1 && [$mbox yMax] <= $y1} {
        set rects [ptx_ring $x0 $y0 $x1 $y1 [$mbox xMin] [$mbox yMin] [$mbox xMax] [$mbox yMax]]
        break
      }
    }
    # Each name keeps the blockage's outline, so that it can be made again from its parts
    set part 0
    foreach rect $rects {
      lappend shapes [list "ptx_keepout_${count}_${kind}_${part}_${x0}_${y0}_${x1}_${y1}" {*}$rect]
      incr part
    }
    incr count
  }
  set lef [file join $::env(OBJECTS_DIR) $::ptx_keepout_lib.lef]
  set out [open $lef w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach shape $shapes {
    lassign $shape name rx0 ry0 rx1 ry1
    puts $out "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $out [format "  SIZE %.4f BY %.4f ;\nEND %s" \
      [expr {double($rx1 - $rx0) / $dbu}] [expr {double($ry1 - $ry0) / $dbu}] $name]
  }
  puts $out "END LIBRARY"
  close $out
  read_lef -library $lef
  foreach shape $shapes {
    lassign $shape name rx0 ry0 rx1 ry1
    set master [$db findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 920 "keep-outs: master $name not read" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $rx0 $ry0
    $inst setPlacementStatus LOCKED
  }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  utl::info FLW 922 "keep-outs: $count blockages held as [llength $shapes] locked instances for global placement"
}

proc ptx_insts_to_keepouts {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lib ""
  foreach candidate [$db getLibs] {
    if {[string match ${::ptx_keepout_lib}* [$candidate getName]]} { set lib $candidate }
  }
  if {$lib eq ""} { return }
  set made {}
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getLib] ne $lib} continue
    if {![regexp {^ptx_keepout_(\d+)_(hard|soft)_\d+_(-?\d+)_(-?\d+)_(-?\d+)_(-?\d+)$} $name -> id kind x0 y0 x1 y1]} {
      utl::error FLW 923 "keep-outs: unexpected instance $name"
    }
    if {[dict exists $made $id]} { odb::dbInst_destroy $inst; continue }
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$kind eq "soft"} { $blockage setSoft }
    dict set made $id 1
    odb::dbInst_destroy $inst
    incr count
  }
  odb::dbLib_destroy $lib
  utl::info FLW 924 "keep-outs: $count blockages restored after global placement"
}

# The lane guide steers global placement only: once the cells have places, the region and its
# group go, so that the legaliser and every later repair treat the buffers that they add inside
# the band like any other cell (with the region kept, the legaliser failed on 1,725 repair buffers
# that the resizer had put inside it, as they were not members)
proc ptx_release_guide {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    # The band stays on record for the floorplan check
    if {$region ne "NULL" && [$group getName] eq "ptx_lanes"} {
      set box [lindex [$region getBoundaries] 0]
      set dbu [$block getDbUnitsPerMicron]
      odb::dbStringProperty_create $block ptx_lane_guide [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
    incr count
  }
  if {$count} { utl::info FLW 925 "lane guide released after global placement ($count region)" }
}
