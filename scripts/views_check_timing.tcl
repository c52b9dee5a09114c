# Port timing of the chip, either of the full design in openroad (design) or of the Liberty model in
# sta (model), which is then held to the design's figures

proc fail {text} {
  puts "views_check_timing: FAIL, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc read_rows {file} {
  set rows {}
  set channel [open [need_file $file]]
  foreach line [split [string trim [read $channel]] \n] {
    set row [split $line \t]
    if {[llength $row] != 6} { fail "unreadable line in $file: $line" }
    dict set rows [lindex $row 0]/[lindex $row 2] $row
  }
  close $channel
  return $rows
}

set here [file dirname [info script]]
source $here/views_common.tcl
source $here/port_timing.tcl

set target [setting PTX_TARGET]
set corner [setting PTX_CORNER]
set sdc [need_file [setting PTX_SDC]]
set ports_file [setting PTX_PORTS]
foreach library [signoff_libraries [setting PTX_SIGNOFF_STA]] { read_liberty $library }

if {$target eq "design"} {
  # The sign-off's database and SPEF, in openroad. Standalone sta annotates the netlist view with the
  # SPEF only in part, since its reader escapes the slashes of the flat names (open item).
  read_db [need_file [setting PTX_ODB]]
  set spef [need_file [setting PTX_SPEF]]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} elseif {$target eq "model"} {
  # A board around the model: one instance, every pin on a port of the same name
  set lib_file [need_file [setting PTX_LIB]]
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set widths {}
  foreach {- name from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    dict set widths $name "\[$from:$to\] "
  }
  set pins {}
  foreach {- name direction} [regexp -all -inline \
      {\n    (?:pin|bus)\("([^"\[]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);} $text] {
    dict set pins $name $direction
  }
  if {![dict size $pins]} { fail "no pins in $lib_file" }
  set wrapper [setting PTX_WRAPPER]
  set channel [open $wrapper w]
  puts $channel "module ptx_board ([join [dict keys $pins] {, }]);"
  dict for {name direction} $pins {
    puts $channel "  $direction [expr {[dict exists $widths $name] ? [dict get $widths $name] : {}}]$name;"
  }
  puts $channel "  ptx_top chip ([join [lmap name [dict keys $pins] { string cat .$name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $lib_file
  read_verilog $wrapper
  link_design ptx_board
} else {
  fail "PTX_TARGET is $target, not design or model"
}

# Checks as the sign-off runs them. The model holds for ideal edges at the pads and without derates,
# as write_timing_model makes it, so both sides are timed so first and with the whole SDC after.
set held [read_sdc_held $sdc {set_driving_cell set_timing_derate}]
if {![llength $held]} { fail "$sdc sets no driving cell and no derate" }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set rows [port_timing_rows]
foreach command $held { {*}$command }
set full_rows [port_timing_rows]
foreach {file list} [list $ports_file $rows $ports_file.sdc $full_rows] {
  set channel [open $file w]
  foreach row $list { puts $channel [join $row \t] }
  close $channel
}

# Sign-off's output slacks, from the full design with the whole SDC
if {$target eq "design"} {
  set tsv [need_file [setting PTX_SIGNOFF_TSV]]
  set signoff {}
  set channel [open $tsv]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 3] eq "1"} {
      dict set signoff [lindex $fields 5]/[expr {[lindex $fields 1] eq "max" ? "setup" : "hold"}] [lindex $fields 4]
    }
  }
  close $channel
  if {![dict size $signoff]} { fail "no port slack in $tsv" }
  set worst 0.0
  set seen 0
  foreach row $full_rows {
    lassign $row name direction check slack
    if {![dict exists $signoff $name/$check]} continue
    incr seen
    if {$slack eq "none"} { fail "$name $check: no path, the sign-off reads [dict get $signoff $name/$check] ns" }
    set difference [expr {abs($slack - [dict get $signoff $name/$check]) * 1000}]
    if {$difference > $worst} { set worst $difference }
  }
  if {$seen != [dict size $signoff]} { fail "[expr {[dict size $signoff] - $seen}] sign-off port slacks not found" }
  if {$worst > 1.0} { fail [format "output slacks differ from the sign-off's by up to %.1f ps" $worst] }
  puts [format "views_check_timing: %s design, %d output slacks within %.2f ps of the sign-off's" $corner $seen $worst]
  puts "views_check_timing: $corner design, [llength $rows] port checks written to $ports_file"
  exit 0
}

# With the SDC's drive and derates, which the model does not carry: reported, not judged
set reference [read_rows [setting PTX_REFERENCE].sdc]
set worst 0.0
set worst_at -
foreach row $full_rows {
  lassign $row name direction check slack arrival
  if {![dict exists $reference $name/$check]} continue
  set expected [dict get $reference $name/$check]
  set index [expr {$direction eq "input" ? 3 : 4}]
  if {[lindex $row $index] eq "none" || [lindex $expected $index] eq "none"} continue
  set difference [expr {([lindex $row $index] - [lindex $expected $index]) * 1000}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_at "$name $check"
  }
}
puts [format "views_check_timing: note, with the SDC's drive and derates the model differs by up to %+.1f ps (%s)" $worst $worst_at]

# Inputs by slack, outputs by arrival, which does not depend on how the model carries mo_clk
set tolerance [setting PTX_TOLERANCE_PS]
set unjudged [expr {[info exists ::env(PTX_UNJUDGED)] ? $::env(PTX_UNJUDGED) : {}}]
set reference [read_rows [setting PTX_REFERENCE]]
set model {}
foreach row $rows { dict set model [lindex $row 0]/[lindex $row 2] $row }
set failures 0
set judged 0
set worst 0.0
set worst_at -
dict for {key expected} $reference {
  lassign $expected name direction check slack arrival
  # A set_max_delay or set_min_delay bound on an input, which no check arc can carry
  if {$check in {max_bound min_bound}} {
    set model_slack [expr {[dict exists $model $key] ? [lindex [dict get $model $key] 3] : "none"}]
    puts [format "note: %s %s not judged, a bound that no check arc carries (design %s, model %s ns, at %s)" \
      $name $check $slack $model_slack [lindex $expected 5]]
    continue
  }
  if {"$name/$check" in $unjudged} {
    set model_slack [expr {[dict exists $model $key] ? [lindex [dict get $model $key] 3] : "none"}]
    puts [format "note: %s %s not judged, its bound ignores clock latency (design %s, model %s ns)" \
      $name $check $slack $model_slack]
    continue
  }
  if {![dict exists $model $key]} {
    puts "FAIL  $name $check: port missing from the model"
    incr failures
    continue
  }
  lassign [dict get $model $key] - - - model_slack model_arrival
  set field [expr {$direction eq "input" ? "slack" : "arrival"}]
  set design_value [expr {$direction eq "input" ? $slack : $arrival}]
  set model_value [expr {$direction eq "input" ? $model_slack : $model_arrival}]
  if {$design_value eq "none" || $model_value eq "none"} {
    if {$design_value ne $model_value} {
      puts "FAIL  $name $check $field: design $design_value, model $model_value"
      incr failures
    }
    continue
  }
  set difference [expr {($model_value - $design_value) * 1000}]

  # write_timing_model keeps the late delay of every arc alone, so an output's early arrival is not
  # the design's.
  if {$direction ne "input" && $check eq "hold"} {
    puts [format "note: %s hold arrival not judged, the model has late delays only (%+.1f ps)" $name $difference]
    continue
  }
  set label [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
  puts [format "%s  %s %s %s: design %.4f, model %.4f ns (%+.1f ps)" $label $name $check $field $design_value $model_value $difference]
  incr judged
  if {$label eq "FAIL"} { incr failures }
  if {abs($difference) > $worst} {
    set worst [expr {abs($difference)}]
    set worst_at "$name $check"
  }
}
dict for {key row} $model {
  if {[dict exists $reference $key] || [lindex $row 2] in {max_bound min_bound}} continue
  if {[lindex $row 3] eq "none"} {
    puts "note: [lindex $row 0] [lindex $row 2] is a pin of the model only, with no arc"
  } else {
    puts "FAIL  [lindex $row 0] [lindex $row 2]: not a data port of the design"
    incr failures
  }
}
set summary [format "%s model, worst difference %.1f ps (%s) over %d judged port checks, tolerance %s ps" \
  $corner $worst $worst_at $judged $tolerance]
if {$failures} { fail "$summary, $failures out of tolerance" }
puts "views_check_timing: PASS, $summary"
