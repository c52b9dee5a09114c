# Worst setup and hold at each data port, read alike from the full design and from the chip's timing model

# An input's paths that a set_max_delay or set_min_delay bounds (path delay ends) get rows of their
# own, max_bound and min_bound, since no check arc of a model can carry such a bound; setup and hold
# are the worst of the input's other paths. Outputs keep every path, as the sign-off reports them.
proc port_timing_rows {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { dict set clock_ports [get_full_name $pin] 1 }
  }
  set rows {}
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name port
    set direction [get_property $port direction]
    if {$direction ni {input output tristate}} continue
    if {$direction eq "input" && [dict exists $clock_ports $name]} continue
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set worst ""
      set bound ""
      foreach end [find_timing_paths $endpoint $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        set arrival [expr {[$end data_arrival_time] * 1e9}]
        set other [get_full_name [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]]
        if {$direction eq "input" && [$end is_path_delay]} {
          if {$bound eq "" || $slack < [lindex $bound 0]} { set bound [list $slack $arrival $other] }
        } elseif {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $arrival $other]
        }
      }
      foreach {kind found} [list $check $worst ${side}_bound $bound] {
        if {$found ne ""} {
          lassign $found slack arrival other
          lappend rows [list $name $direction $kind [format %.4f $slack] [format %.4f $arrival] $other]
        } elseif {$kind eq $check} {
          lappend rows [list $name $direction $kind none none -]
        }
      }
    }
  }
  return $rows
}

proc write_port_timing {file} {
  set channel [open $file w]
  foreach row [port_timing_rows] { puts $channel [join $row \t] }
  close $channel
}
