# Pad ring, SRAM placement and placement guides for ptx_top

source $::env(PTX_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ptx_to_um [$core xMin]]
set core_y0 [ptx_to_um [$core yMin]]
set core_x1 [ptx_to_um [$core xMax]]
set core_y1 [ptx_to_um [$core yMax]]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pads, in the order of the pad table. Every supply pad keeps a filler on both sides because some
# of the kit's supply pads break its rules where they abut another pad.
set pad_width $::env(IO_WIDTH)
set supply_gap $::env(PTX_SUPPLY_GAP)
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set die [$block getDieArea]
set die_width [ptx_to_um [$die dx]]
set die_height [ptx_to_um [$die dy]]

proc ptx_is_supply_pad {name} {
  return [regexp {^u_pad_(io)?v(dd|ss)_\d+$} $name]
}

# I/O filler widths, widest first. The pad filler fills each gap from the widest cell down and
# stops with an error where a remainder is left, so every gap is checked the same way here.
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
set io_fill_widths {}
foreach name $io_fill {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 906 "I/O filler $name not found" }
  lappend io_fill_widths [ptx_to_um [$master getWidth]]
}
set io_fill_widths [lsort -real -decreasing $io_fill_widths]

proc ptx_fillable {gap widths} {
  set left [expr {round($gap * 1000)}]
  if {$left < 0} { return 0 }
  foreach width $widths {
    set step [expr {round($width * 1000)}]
    set left [expr {$left % $step}]
  }
  return [expr {$left == 0}]
}

# Spread pads go on a 10 um grid and packed ones on a 2 um grid, so that every gap is filled
# without the 1 um filler, which breaks LU.d
# Pitch along a row: packed with gaps next to supply pads where the row is full, spread evenly otherwise.
# Where the row's length leaves an end gap that the fillers cannot close, the pad next to that end
# moves by a few um until both gaps beside it can be filled.
proc ptx_place_row {row names row_length pad_width supply_gap row_start widths} {
  set gaps 0
  set previous ""
  foreach name $names {
    if {$previous ne "" && ([ptx_is_supply_pad $name] || [ptx_is_supply_pad $previous])} { incr gaps }
    set previous $name
  }
  set count [llength $names]
  set packed [expr {$count * $pad_width + $gaps * $supply_gap}]
  if {$packed > $row_length} {
    utl::error FLW 902 "$row needs $packed um of pads, the row has $row_length um"
  }
  set spread [expr {$packed > 0.9 * $row_length ? 0.0 : ($row_length - $count * $pad_width) / ($count + 1.0)}]
  set position [expr {$row_start + ($spread > 0 ? $spread : ($row_length - $packed) / 2.0)}]
  set grid [expr {$spread > 0 ? 10.0 : 2.0}]
  set previous ""
  set locations {}
  foreach name $names {
    if {$spread == 0 && $previous ne "" && ([ptx_is_supply_pad $name] || [ptx_is_supply_pad $previous])} {
      set position [expr {$position + $supply_gap}]
    }
    lappend locations [expr {$grid * round($position / $grid)}]
    set position [expr {$position + $pad_width + $spread}]
    set previous $name
  }
  set row_end [expr {$row_start + $row_length}]
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : $count - 1}]
    set here [lindex $locations $index]
    set best ""
    set was_before [expr {$index == 0 ? $here - $row_start : $here - [lindex $locations [expr {$index - 1}]] - $pad_width}]
    set was_after [expr {$index == $count - 1 ? $row_end - $here - $pad_width : [lindex $locations [expr {$index + 1}]] - $here - $pad_width}]
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9} {
      set at [expr {$here + $shift}]
      set before [expr {$index == 0 ? $at - $row_start : $at - [lindex $locations [expr {$index - 1}]] - $pad_width}]
      set after [expr {$index == $count - 1 ? $row_end - $at - $pad_width : [lindex $locations [expr {$index + 1}]] - $at - $pad_width}]
      # a pad that had a filler beside it keeps one
      if {($was_before > 0 && $before <= 0) || ($was_after > 0 && $after <= 0)} { continue }
      if {[ptx_fillable $before $widths] && [ptx_fillable $after $widths]} {
        set best $at
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 905 "$row: no position of [lindex $names $index] near $here um leaves gaps the I/O fillers can close"
    }
    lset locations $index $best
  }
  set previous_end $row_start
  foreach name $names location $locations {
    if {![ptx_fillable [expr {$location - $previous_end}] $widths]} {
      utl::error FLW 907 "$row: the gap of [expr {$location - $previous_end}] um before $name cannot be filled"
    }
    place_pad -row $row -location $location $name
    set previous_end [expr {$location + $pad_width}]
  }
  if {![ptx_fillable [expr {$row_end - $previous_end}] $widths]} {
    utl::error FLW 907 "$row: the end gap of [expr {$row_end - $previous_end}] um cannot be filled"
  }
}

set horizontal_length [expr {$die_width - 2 * $row_start}]
set vertical_length [expr {$die_height - 2 * $row_start}]
ptx_place_row IO_SOUTH $::env(IO_SOUTH_PINS) $horizontal_length $pad_width $supply_gap $row_start $io_fill_widths
ptx_place_row IO_NORTH $::env(IO_NORTH_PINS) $horizontal_length $pad_width $supply_gap $row_start $io_fill_widths
ptx_place_row IO_EAST $::env(IO_EAST_PINS) $vertical_length $pad_width $supply_gap $row_start $io_fill_widths
ptx_place_row IO_WEST $::env(IO_WEST_PINS) $vertical_length $pad_width $supply_gap $row_start $io_fill_widths

# Corners, fillers and bond pads
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fill
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset "5.0 -$::env(IO_BONDPAD_SIZE).0"
remove_io_rows

# SRAMs, found by master and hierarchy
set halo $::env(PTX_MACRO_HALO)
set channel $::env(PTX_CHANNEL)
set strip $::env(PTX_STRIP)

proc ptx_snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set banks [ptx_insts RM_IHPSG13_1P_512x64_c2_bm_bist {u_bank_\d}]
if {[llength $banks] != 8} {
  utl::error FLW 903 "expected eight RM_IHPSG13_1P_512x64_c2_bm_bist banks, found [llength $banks]"
}
set bank_width [ptx_to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ptx_to_um [[[lindex $banks 0] getMaster] getHeight]]

# Bank columns: banks 0 to 3 west, 4 to 7 east, from the south. The lower bank of each pair is
# mirrored so that both pin edges face the channel between them.
set column_x [list $core_x0 [ptx_snap [expr {$core_x1 - $bank_width}] 0.48]]
set bank_y0 [ptx_snap [expr {$core_y0 + $strip + $halo}] 0.01]
set bank_y1 [expr {$bank_y0 + $bank_height + $channel}]
set bank_y2 [expr {$bank_y1 + $bank_height + 2 * $halo}]
set bank_y3 [expr {$bank_y2 + $bank_height + $channel}]
set bank_rows [list $bank_y0 $bank_y1 $bank_y2 $bank_y3]
if {$bank_y3 + $bank_height + $halo > $core_y1} {
  utl::error FLW 904 "the bank columns need [expr {$bank_y3 + $bank_height + $halo - $core_y0}] um of core height"
}
foreach inst $banks {
  regexp {u_bank_(\d)} [$inst getName] -> index
  set x [lindex $column_x [expr {$index / 4}]]
  set y [lindex $bank_rows [expr {$index % 4}]]
  set orient [expr {$index % 2 == 0 ? $::env(PTX_BANK_LOWER) : $::env(PTX_BANK_UPPER)}]
  ptx_place_macro $inst $x $y $orient
}

# Accumulator SRAM in the center south, pins up towards the mixer
set accum [ptx_one_inst RM_IHPSG13_2P_256x32_c2_bm_bist {u_accum/}]
set accum_width [ptx_to_um [[$accum getMaster] getWidth]]
set accum_height [ptx_to_um [[$accum getMaster] getHeight]]
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
ptx_place_macro $accum [ptx_snap [expr {$center_x - $accum_width / 2.0}] 0.48] $bank_y0 $::env(PTX_ACCUM_ORIENT)

# Coefficient SRAM against the north edge, pins down towards the lanes
set coef [ptx_one_inst RM_IHPSG13_1P_256x32_c2_bm_bist {u_coef/}]
set coef_width [ptx_to_um [[$coef getMaster] getWidth]]
set coef_height [ptx_to_um [[$coef getMaster] getHeight]]
set coef_y [ptx_snap [expr {$core_y1 - $coef_height}] 0.01]
ptx_place_macro $coef [ptx_snap [expr {$center_x - $coef_width / 2.0}] 0.48] $coef_y $::env(PTX_COEF_ORIENT)

# Keep-outs
foreach inst [concat $banks [list $accum $coef]] {
  ptx_block_halo $inst $halo
}

# The placer fills the bank channels with logic, and global routing then overflows at their mouths,
# where every bank net turns towards the lanes. Soft blockages keep the channels to buffers.
foreach x $column_x {
  foreach y [list $bank_y0 $bank_y2] {
    set y0 [expr {$y + $bank_height + $halo}]
    set y1 [expr {$y + $bank_height + $channel - $halo}]
    set blockage [odb::dbBlockage_create $block [ptx_um $x] [ptx_um $y0] \
      [ptx_um [expr {$x + $bank_width}]] [ptx_um $y1]]
    $blockage setSoft
  }
}

# Bank guide (trial): each channel holds the bank-side registers of its two banks during global
# placement, next to the SRAM pins that face it (a region per channel; flow/keepout.tcl releases it)
if {[info exists ::env(PTX_BANK_GUIDE)] && $::env(PTX_BANK_GUIDE)} {
  foreach x $column_x column {0 4} {
    foreach y [list $bank_y0 $bank_y2] pair {0 2} {
      set lower [expr {$column + $pair}]
      set upper [expr {$lower + 1}]
      set members {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp "^u_engine/u_bank_($lower|$upper)/" [$inst getName]]} { lappend members $inst }
      }
      set name ptx_banks_${lower}_${upper}
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region [ptx_um $x] [ptx_um [expr {$y + $bank_height + $halo}]] \
        [ptx_um [expr {$x + $bank_width}]] [ptx_um [expr {$y + $bank_height + $channel - $halo}]]
      set group [odb::dbGroup_create $region $name]
      foreach inst $members { $group addInst $inst }
      utl::info FLW 908 "bank guide: [llength $members] cells of banks $lower and $upper in their channel"
    }
  }
}

# Lanes are kept in a band between the columns, the accumulator and the coefficient SRAM: a guide
# region that holds the cells named by PTX_LANE_GUIDE_CELLS. The band is sized so that
# these cells fill PTX_LANE_GUIDE_DENSITY of it, below the placement density, since the placer grows
# cells by their pin count (by 12% for the lanes) before it spreads them. The placer can only run with
# the region once the blockages are held as instances, and the region goes after global placement
# (flow/keepout.tcl).
set guided {}
if {$::env(PTX_LANE_GUIDE)} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $::env(PTX_LANE_GUIDE_CELLS) [$inst getName]]} { lappend guided $inst }
  }
  if {![llength $guided]} { utl::warn FLW 905 "no lane or crossbar cells found, placement guide skipped" }
} else {
  utl::warn FLW 907 "lane placement guide off (PTX_LANE_GUIDE = 0)"
}
if {[llength $guided]} {
  set guided_area 0.0
  foreach inst $guided {
    set master [$inst getMaster]
    set guided_area [expr {$guided_area + [ptx_to_um [$master getWidth]] * [ptx_to_um [$master getHeight]]}]
  }
  set band_x0 [expr {$core_x0 + $bank_width + $halo + $channel / 2.0}]
  set band_x1 [expr {$core_x1 - $bank_width - $halo - $channel / 2.0}]
  set band_low [expr {$bank_y0 + $accum_height + 2 * $halo}]
  set band_high [expr {$coef_y - 2 * $halo}]
  set band_height [expr {$guided_area / $::env(PTX_LANE_GUIDE_DENSITY) / ($band_x1 - $band_x0)}]
  set band_height [expr {min($band_high - $band_low, max($band_height, 0.5 * ($band_high - $band_low)))}]
  # North: against the coefficient SRAM's halo, which feeds the lanes and near which the placer puts
  # two of the three lanes without the guide; center: midway between the two SRAMs
  switch -- $::env(PTX_LANE_GUIDE_ALIGN) {
    north { set band_y0 [expr {$band_high - $band_height}] }
    center { set band_y0 [expr {($band_low + $band_high - $band_height) / 2.0}] }
    default { utl::error FLW 909 "PTX_LANE_GUIDE_ALIGN is $::env(PTX_LANE_GUIDE_ALIGN), not north or center" }
  }
  set region [odb::dbRegion_create $block ptx_lanes]
  odb::dbBox_create $region [ptx_um $band_x0] [ptx_um $band_y0] \
    [ptx_um $band_x1] [ptx_um [expr {$band_y0 + $band_height}]]
  set group [odb::dbGroup_create $region ptx_lanes]
  foreach inst $guided {
    $group addInst $inst
  }
  utl::info FLW 906 [format "lane guide %.0f x %.0f um for %d cells (%.3f mm2)" \
    [expr {$band_x1 - $band_x0}] $band_height [llength $guided] [expr {$guided_area / 1e6}]]
}
