# Shared procedures for the ptx_top hooks

proc ptx_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ptx_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master whose names match a regular expression, sorted by name
proc ptx_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp -- $pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

proc ptx_one_inst {master pattern} {
  set found [ptx_insts $master $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Place a macro with its lower left corner at x y (um), whatever its orientation
proc ptx_place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ptx_um $x] [ptx_um $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ptx_um $x] - [$box xMin]}] [expr {2 * [ptx_um $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Hard placement blockage over a macro and its halo
proc ptx_block_halo {inst halo} {
  set box [$inst getBBox]
  set margin [ptx_um $halo]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Instances whose master matches a glob pattern
proc ptx_insts_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}
