# Setup slack of core_clk endpoints at the slow corner in func mode, from an extraction or an estimate

proc fail {text} {
  puts "rc_compare: FAIL, $text"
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

set root [setting PTX_ROOT [file dirname [file dirname [file normalize [info script]]]]]
set odb_file [need_file [setting PTX_ODB]]
set parasitics [setting PTX_PARASITICS]
set report [setting PTX_REPORT]
set endpoints [setting PTX_ENDPOINTS 5000]
set_thread_count [setting PTX_THREADS 1]

# Slow corner libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [need_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [need_file $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [need_file $sram_lib/${macro}_slow_1p08V_125C.lib]
}

read_db $odb_file

# Constraints in func mode, clocks propagated
set ::env(PTX_MODE) func
set ::clock_tree_built 1
read_sdc [need_file $root/flow/ptx_top.sdc]
read_sdc [need_file $root/flow/modes.sdc]

# Parasitics
switch $parasitics {
  spef {
    read_spef [need_file [setting PTX_SPEF]]
  }
  placement {
    # PTX_RC unit gives 1 ohm/um and 1 fF/um, so that an estimate SPEF reads as wire length for scripts/rc_fit.py
    if {[setting PTX_RC] eq "unit"} {
      set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
      set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
    } else {
      source [need_file [setting PTX_RC]]
    }
    estimate_parasitics -placement {*}[expr {[info exists ::env(PTX_EST_SPEF)] ? "-spef_file $::env(PTX_EST_SPEF)" : ""}]
  }
  global_routing {
    source [need_file [setting PTX_RC]]
    estimate_parasitics -global_routing
  }
  default { fail "PTX_PARASITICS is $parasitics, not spef, placement or global_routing" }
}

# Worst setup path per core_clk endpoint
set paths [sta::find_timing_paths -path_delay max -group_path_count $endpoints -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set out [open $report w]
set count 0
set tns 0.0
set worst ""
foreach path $paths {
  set clock [$path target_clk]
  if {$clock eq "NULL" || [sta::get_full_name $clock] ne "core_clk" || ![$path is_check]} continue
  if {[$path check_role] ne "setup"} continue
  set slack [expr {[$path slack] * 1e9}]
  if {$slack < 0} { set tns [expr {$tns + $slack}] }
  if {$worst eq ""} { set worst $slack }
  puts $out "[sta::get_full_name [[$path vertex] pin]]\t[format %.4f $slack]"
  incr count
}
close $out
if {$count == 0} { fail "no core_clk setup endpoint" }
puts "rc_compare: $parasitics, $count core_clk endpoints, worst [format %.3f $worst] ns, TNS of those listed [format %.2f $tns] ns"
