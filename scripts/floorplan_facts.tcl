# Dump the floorplan facts of a database as JSON (env PTX_ODB in, PTX_FACTS out) for check_floorplan.py

read_db $::env(PTX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_json {box} {
  return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set pads {}
set macros {}
set cells {}
set cell_area 0.0
set unplaced 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match sg13g2_IOPad* $name]} {
    lappend pads "{\"name\": [quote [$inst getName]], \"master\": [quote $name], \"box\": [box_json [$inst getBBox]]}"
  } elseif {[$master isBlock]} {
    lappend macros "{\"name\": [quote [$inst getName]], \"master\": [quote $name], \"orient\": [quote [$inst getOrient]], \"box\": [box_json [$inst getBBox]]}"
  } elseif {[string match CORE* $type] && ![$master isFiller] && ![string match sg13g2_decap* $name] && ![string match sg13g2_fill* $name]} {
    if {![$inst isPlaced]} { incr unplaced }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    lappend cells [list [$inst getName] $name $box]
  }
}

# Standard cells inside a macro's keep-out, by name
set halo_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend halo_boxes [list [$inst getName] [$inst getBBox]] }
}
set halo [expr {round($::env(PTX_HALO) * $dbu)}]
set intruders {}
foreach cell $cells {
  lassign $cell name master box
  foreach item $halo_boxes {
    lassign $item macro macro_box
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      lappend intruders "\[[quote $name], [quote $macro]\]"
      break
    }
  }
}

# Lane cells, to place the coefficient SRAM against them
set lane_y {}
foreach cell $cells {
  lassign $cell name master box
  if {[regexp {^u_engine/gen_lane[^/]*u_lane/} $name]} { lappend lane_y [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
}

# The lane guide's band, recorded by the flow when it releases the guide after global placement,
# and the guided cells (PTX_GUIDE_CELLS, with the buffers made in their hierarchy) whose centres lie in it
set guide_prop [odb::dbStringProperty_find $block ptx_lane_guide]
set guide_box {}
set guided 0
set guided_in 0
if {$guide_prop ne "NULL"} {
  set guide_box [lmap value [$guide_prop getValue] { expr {double($value)} }]
}
foreach cell $cells {
  lassign $cell name master box
  if {$::env(PTX_GUIDE_CELLS) eq "" || ![regexp $::env(PTX_GUIDE_CELLS) $name]} continue
  incr guided
  if {[llength $guide_box] == 4} {
    lassign $guide_box gx0 gy0 gx1 gy1
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx >= $gx0 && $cx <= $gx1 && $cy >= $gy0 && $cy <= $gy1} { incr guided_in }
  }
}

# Clock root of a clock pin, through buffers, inverters and clock gates, up to a pad
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { return [$inst getName] }
    set next ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set next $candidate; break }
    }
    if {$next eq "" || [string match sg13g2_*df* $master]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set iterm $next
  }
  return ""
}

# Flops and scan chains: chain k starts on the core side of the sa_data[k] pad and follows SCD
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $name]} {
    dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
  }
}
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate|dlygate4sd\d)_} $master]
}

# The next flop of a chain: an SCD pin on the net, or behind up to 40 repair buffers on it (a
# guided placement left more than six buffers on some long links)
proc next_scan_pin {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend further [$output getNet] }
        }
      }
    }
    set nets $further
  }
  return ""
}

set chains {}
for {set k 0} {$k < 8} {incr k} {
  set members {}
  set pad [$block findInst u_pad_sa_data_$k]
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  set seen {}
  while {$net ne "NULL"} {
    set pin [next_scan_pin $net]
    if {$pin eq ""} break
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} break
    dict set seen [$inst getName] 1
    lappend members "\[[quote [$inst getName]], [quote [dict get $flops [$inst getName]]]\]"
    set net [[$inst findITerm Q] getNet]
  }
  lappend chains "\[[join $members {, }]\]"
}

# Scan-out: the cell in front of each mo_data pad, behind repair buffers
set scan_out {}
for {set k 0} {$k < 8} {incr k} {
  set pad [$block findInst u_pad_mo_data_$k]
  set driver ""
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm c2p] getNet]}]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} break
    set driver "[$source getName] [[$source getMaster] getName]"
    if {![is_buffer [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  lappend scan_out [quote $driver]
}

# Supply wiring layers
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && ![$wire isVia]} { dict set supply_layers [$layer getName] 1 }
    }
  }
}

set flop_json [lmap {name root} $flops { string cat "[quote $name]: [quote $root]" }]
set out [open $::env(PTX_FACTS) w]
puts $out "{"
puts $out "  \"die\": [box_json $die], \"core\": [box_json $core],"
puts $out "  \"cell_area\": [format %.1f $cell_area], \"cells\": [llength $cells], \"unplaced\": $unplaced,"
puts $out "  \"pads\": \[[join $pads {, }]\],"
puts $out "  \"macros\": \[[join $macros {, }]\],"
puts $out "  \"halo_intruders\": \[[join $intruders {, }]\],"
puts $out "  \"lane_y\": \[[join $lane_y {, }]\],"
puts $out "  \"guide\": \[[join $guide_box {, }]\], \"guided\": $guided, \"guided_in\": $guided_in,"
puts $out "  \"flops\": {[join $flop_json {, }]},"
puts $out "  \"chains\": \[[join $chains {, }]\],"
puts $out "  \"scan_out\": \[[join $scan_out {, }]\],"
puts $out "  \"supply_layers\": \[[join [lmap layer [dict keys $supply_layers] { quote $layer }] {, }]\]"
puts $out "}"
close $out
