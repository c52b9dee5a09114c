# One line per signal and clock net of a database: its name, its signal type and its pins (inst/pin
# or port), for scripts/eco_wire_check.py. PTX_ODB names the database and PTX_NETS the output file.

foreach name {PTX_ODB PTX_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "net_pins: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(PTX_ODB)]} {
  puts "net_pins: FAIL, missing file $::env(PTX_ODB)"
  exit 1
}
read_db $::env(PTX_ODB)
set out [open $::env(PTX_NETS) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  set sig [$net getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} { continue }
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  puts $out "[$net getName] $sig [lsort $pins]"
  incr count
}
close $out
puts "net_pins: $count nets written to $::env(PTX_NETS)"
