# One mode's constraints as the sign-off reads them, written as plain SDC in the libraries' units (ns, pF)

proc fail {text} {
  puts "views_sdc: FAIL, $text"
  exit 1
}

foreach name {PTX_ODB PTX_MODE PTX_SIGNOFF_STA PTX_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
source [file join [file dirname [info script]] views_common.tcl]

foreach library [signoff_libraries $::env(PTX_SIGNOFF_STA)] { read_liberty $library }
read_db $::env(PTX_ODB)

# Sign-off: the routed tree, both SDC files with the mode set, every real clock propagated
set ::PTX_MODE $::env(PTX_MODE)
set ::clock_tree_built 1
set root [file dirname [file dirname [file normalize [info script]]]]
foreach file {flow/ptx_top.sdc flow/modes.sdc} { source $root/$file }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

set_cmd_units -time ns -capacitance pF -resistance kohm
write_sdc -no_timestamp -digits 6 $::env(PTX_SDC_OUT)

# The sign-off's own copy is in fF, so it is compared at its units
if {[info exists ::env(PTX_EFFECTIVE)] && $::env(PTX_EFFECTIVE) ne ""} {
  set copy $::env(PTX_SDC_OUT).fF
  set_cmd_units -time ns -capacitance fF -resistance kohm
  write_sdc -no_timestamp -digits 6 $copy
  set ours [read [set channel [open $copy]]]
  close $channel
  set theirs [read [set channel [open $::env(PTX_EFFECTIVE)]]]
  close $channel
  file delete $copy
  if {$ours ne $theirs} { fail "$::env(PTX_SDC_OUT) differs from $::env(PTX_EFFECTIVE) beyond its units" }
  puts "views_sdc: $::env(PTX_MODE) mode equals $::env(PTX_EFFECTIVE) in fF"
}
