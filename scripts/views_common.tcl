# Procedures shared by the view scripts

# Libraries exactly as the sign-off read them at one corner, its patched SRAM view included
proc signoff_libraries {script_file} {
  if {![file readable $script_file]} { fail "missing file $script_file" }
  set channel [open $script_file]
  set libraries ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^set ::so::libs (\[list .*\])$} $line -> libraries]} break
  }
  close $channel
  if {$libraries eq ""} { fail "no library list in $script_file" }
  set libraries [subst $libraries]
  foreach library $libraries {
    if {![file readable $library]} { fail "missing library $library" }
  }
  return $libraries
}

# Reads an SDC with the given commands held back, and returns them for a later replay
proc read_sdc_held {file commands} {
  set ::held {}
  foreach command $commands {
    rename $command held_$command
    proc $command {args} [format {lappend ::held [list %s {*}$args]} $command]
  }
  read_sdc $file
  foreach command $commands {
    rename $command {}
    rename held_$command $command
  }
  return $::held
}
