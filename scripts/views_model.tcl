# Liberty model of the chip at one corner, in functional mode, from the sign-off's libraries and SPEF

proc fail {text} {
  puts "views_model: FAIL, $text"
  exit 1
}

foreach name {PTX_ODB PTX_SPEF PTX_SDC PTX_SIGNOFF_STA PTX_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {PTX_ODB PTX_SPEF PTX_SDC} {
  if {![file readable $::env($name)]} { fail "missing file $::env($name)" }
}
source [file join [file dirname [info script]] views_common.tcl]

foreach library [signoff_libraries $::env(PTX_SIGNOFF_STA)] { read_liberty $library }
read_db $::env(PTX_ODB)
set spef $::env(PTX_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# The model must not carry the board's drive: write_timing_model would count the clock ports' driving
# cell into every arc, and the board adds it again. The drives are held back while the model is made.
set drives [read_sdc_held $::env(PTX_SDC) set_driving_cell]
if {![llength $drives]} { fail "$::env(PTX_SDC) sets no driving cell" }

# Checks as the sign-off runs them
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set start [clock seconds]
write_timing_model -library_name [file rootname [file tail $::env(PTX_LIB)]] -cell_name ptx_top $::env(PTX_LIB)
puts "views_model: $::env(PTX_LIB) in [expr {[clock seconds] - $start}] s"

