# Netlist and LEF abstract of the routed chip, and the database facts that views_check_netlist.tcl holds them to

proc fail {text} {
  puts "views_write: FAIL, $text"
  exit 1
}

foreach name {PTX_ODB PTX_VIEWS PTX_FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {![file readable $::env(PTX_ODB)]} { fail "missing file $::env(PTX_ODB)" }

read_db $::env(PTX_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set views $::env(PTX_VIEWS)
set top [$block getName]

# Cells that hold no logic and join no signal: core fill and decap, I/O fillers and corners. Supply
# pads stay in, so that the netlist lists all 57 pads.
set left_out {}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER PAD_SPACER}} {
    dict set left_out [$master getName] 1
  }
  dict incr kinds $type
}

write_verilog -remove_cells [dict keys $left_out] $views/$top.v
write_abstract_lef $views/$top.lef

# Database facts
set facts [open $::env(PTX_FACTS) w]
set die [$block getDieArea]
puts $facts [join [list die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \t]
puts $facts [join [list top $top] \t]
foreach bterm [$block getBTerms] {
  puts $facts [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType]] \t]
}
dict for {type count} $kinds {
  puts $facts [join [list kind $type $count [expr {$type in {CORE_SPACER PAD_SPACER} ? "left_out" : "kept"}]] \t]
}
close $facts

puts "views_write: $top.v without [llength [dict keys $left_out]] fill and spacer masters, $top.lef, [llength [$block getBTerms]] ports"
