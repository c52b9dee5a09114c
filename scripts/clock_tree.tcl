# Clock insertion delay and skew at one corner, SRAM clock pins apart (env PTX_ODB, PTX_SPEF, PTX_CORNER)

proc fail {text} {
  puts "clock_tree: FAIL, $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

set started [clock seconds]
set root [setting PTX_ROOT [file dirname [file dirname [file normalize [info script]]]]]
set corner [setting PTX_CORNER]
set odb_file [need_file [setting PTX_ODB]]
set sdc_files [lmap path [setting PTX_SDC "$root/flow/ptx_top.sdc $root/flow/modes.sdc"] { need_file $path }]
set spef_file [setting PTX_SPEF none]
if {$spef_file eq "none"} { fail "no SPEF for the $corner corner" }
need_file $spef_file
set_thread_count [setting PTX_THREADS 2]

# Libraries. The kit has the SRAMs' fast view at -55 C only, so it stands in for -40 C.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} { fail "PTX_CORNER is $corner, not slow or fast" }
lassign [dict get $corner_files $corner] stdcell io sram
read_liberty [need_file $platform/lib/$stdcell.lib]
read_liberty [need_file $platform/lib/$io.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [need_file $sram_lib/${macro}_$sram.lib]
}

read_db $odb_file

# Constraints in functional mode, clocks propagated
set ::env(PTX_MODE) func
set ::clock_tree_built 1
foreach sdc_file $sdc_files { read_sdc $sdc_file }
read_spef $spef_file

# The SDC's 5% derates would split every arrival into an early and a late figure. We take them out
# and report nominal delays, which lie midway between the two.
unset_timing_derate

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {"core_clk" ni $clocks} { fail "the constraints define no clock core_clk (clocks: [join $clocks {, }])" }
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} { fail "$clock is not a propagated clock" }
}

# Clock pin arrivals
sta::worst_slack_cmd max

proc is_sram {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc is_tree_cell {pin} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [get_property [$pin instance] ref_name]]
}

# Each pin's latency is the arrival of its active edge less the time of the clock edge that
# launched it, so the falling-edge divider behind its inverter counts like any other register.
set latency [dict create]
set buffers [dict create]
set clock_of [dict create]
set no_arrival {}
foreach pin [all_registers -clock_pins] {
  set edge [expr {[regexp {^sg13g2_dll} [get_property [$pin instance] ref_name]] ? "fall" : "rise"}]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} {
    lappend no_arrival [get_full_name $pin]
    continue
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
    fail "unparsed arrival at [get_full_name $pin]: [$path tag]"
  }
  set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
  set stages 0
  foreach step [$path pins] {
    if {[sta::pin_direction $step] eq "output" && ![$step is_top_level_port] && [is_tree_cell $step]} { incr stages }
  }
  set group [expr {[is_sram $pin] ? "sram" : "registers"}]
  dict lappend latency [list $clock $group] [list [get_full_name $pin] $time]
  dict set buffers [get_full_name $pin] $stages
  dict set clock_of [get_full_name $pin] $clock
}

if {[llength $no_arrival]} {
  fail "[llength $no_arrival] register clock pins have no propagated arrival, first [lindex $no_arrival 0]"
}
if {![dict exists $latency {core_clk registers}]} { fail "core_clk reaches no register clock pin" }

# A register with no buffer or inverter between its pad and its clock pin has no tree
set without_tree [dict filter $buffers value 0]
if {[dict size $without_tree]} {
  set first [lindex [dict keys $without_tree] 0]
  fail "no clock tree: [dict size $without_tree] register clock pins see no clock buffer, first $first ([dict get $clock_of $first])"
}

proc summary {pins} {
  set sorted [lsort -real -index 1 $pins]
  set total 0.0
  foreach pair $sorted { set total [expr {$total + [lindex $pair 1]}] }
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  return [list [llength $sorted] $early $late [expr {$total / [llength $sorted]}] $early_pin $late_pin]
}

puts "clock_tree: [file tail $odb_file] at $corner ([file tail $spef_file]), func mode, nominal delays"
foreach clock [lsort $clocks] {
  foreach group {registers sram} {
    if {![dict exists $latency [list $clock $group]]} continue
    lassign [summary [dict get $latency [list $clock $group]]] count early late mean early_pin late_pin
    set levels [lsort -integer [lmap pair [dict get $latency [list $clock $group]] { dict get $buffers [lindex $pair 0] }]]
    set counted "$group $count"
    if {$group eq "sram"} {
      set instances [lsort -unique [lmap pair [dict get $latency [list $clock $group]] { file dirname [lindex $pair 0] }]]
      set counted "srams [llength $instances] ($count pins)"
    }
    puts [format "clock_tree %s %s %s insertion min %.3f max %.3f mean %.3f skew %.3f ns, buffers %d to %d" \
      $corner $clock $counted $early $late $mean [expr {$late - $early}] [lindex $levels 0] [lindex $levels end]]
    puts "clock_tree $corner $clock $group earliest $early_pin, latest $late_pin"
  }
}

# Worst clock skew between launch and capture register on the real paths of core_clk, taken from
# the worst setup path into every endpoint
set register_latency [dict create]
foreach pair [dict get $latency {core_clk registers}] { dict set register_latency {*}$pair }

# A path starts at the launch register's output, so its clock pin is found by instance
set launch_pin [dict create]
foreach name [dict keys $register_latency] {
  dict set launch_pin [get_full_name [[get_pins $name] instance]] $name
}
set paths [find_timing_paths -from [get_clocks core_clk] -to [get_clocks core_clk] -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 1]
set pairs 0
set launch_late {0.0 - -}
set capture_late {0.0 - -}
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port]} continue
  set launch_instance [get_full_name [$start instance]]
  if {![dict exists $launch_pin $launch_instance]} continue
  set launch [dict get $launch_pin $launch_instance]
  set capture_path [$path_end target_clk_path]
  if {$capture_path eq "NULL"} continue
  set capture [get_full_name [$capture_path pin]]
  if {![dict exists $register_latency $capture]} continue
  incr pairs
  set skew [expr {[dict get $register_latency $capture] - [dict get $register_latency $launch]}]
  if {$skew < [lindex $launch_late 0]} { set launch_late [list $skew $launch $capture] }
  if {$skew > [lindex $capture_late 0]} { set capture_late [list $skew $launch $capture] }
}
if {!$pairs} { fail "no path between core_clk registers" }
puts [format "clock_tree %s core_clk paths %d launch later by %.3f ns (%s to %s), capture later by %.3f ns (%s to %s)" \
  $corner $pairs [expr {-[lindex $launch_late 0]}] {*}[lrange $launch_late 1 2] {*}$capture_late]

puts "clock_tree: PASS, $corner corner in [expr {[clock seconds] - $started}] s"
