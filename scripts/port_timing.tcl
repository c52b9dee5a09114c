# Worst setup and hold at each data port, read alike from the full design and from the chip's timing model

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
      foreach end [find_timing_paths $endpoint $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set arrival [expr {[$end data_arrival_time] * 1e9}]
          set other [get_full_name [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]]
          set worst [list $slack $arrival $other]
        }
      }
      if {$worst eq ""} {
        lappend rows [list $name $direction $check none none -]
      } else {
        lassign $worst slack arrival other
        lappend rows [list $name $direction $check [format %.4f $slack] [format %.4f $arrival] $other]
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
