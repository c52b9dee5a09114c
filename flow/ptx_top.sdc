# ptx_top constraints (PTX_MODE func or shift; without it, func clocks with scan left free)

set mode flow
if {[info exists ::env(PTX_MODE)]} { set mode $::env(PTX_MODE) }
if {[info exists ::PTX_MODE]} { set mode $::PTX_MODE }

if {$mode eq "shift"} {
  set core_period 40.0
  set sample_period 40.0
  set spi_period 40.0
} else {
  set core_period 8.333
  set sample_period 10.0
  set spi_period 50.0
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sa_clk -period $sample_period [get_ports sa_clk]
create_clock -name sb_clk -period $sample_period [get_ports sb_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# mo_clk toggles on every falling edge of core_clk, so it rises on edges 2, 6, 10 and falls on 4, 8
if {$mode ne "shift"} {
  create_generated_clock -name mo_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports mo_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
  # Functional mode: scan shift off and the reset bypass off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets come from the synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: internal resets follow rst_n
  set_case_analysis 1 [get_ports test_mode]
}

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# spi_miso drives one host input on the board; the 10 pF load belongs to the motion port and triggers
set_load 8.0 [get_ports spi_miso]

# Every port budget counts from its clock's edge at the clock pin, since the board sees the pads. The
# clocks are defined on their ports, so a plain -clock gives exactly that, before and after the tree.
set sample_a [get_ports {sa_frame sa_data[*]}]
set sample_b [get_ports {sb_frame sb_data[*]}]
set motion [get_ports {mo_valid mo_data[*] mo_cardiac_trig mo_resp_gate}]
set spi_in [get_ports {spi_cs_n spi_mosi}]

if {$mode ne "shift"} {
  # Sample ports, against their own forwarded clocks
  set outside [list -clock sa_clk]
  set_input_delay {*}$outside -max 4.5 $sample_a
  set_input_delay {*}$outside -min 1.0 $sample_a
  set outside [list -clock sb_clk]
  set_input_delay {*}$outside -max 4.5 $sample_b
  set_input_delay {*}$outside -min 1.0 $sample_b

  # Motion port, against mo_clk at its pin
  set outside [list -clock mo_clk]
  set_output_delay {*}$outside -max 7.5 $motion
  set_output_delay {*}$outside -min -1.0 $motion

  # SPI, mode 0: the master changes MOSI and CS on the falling edge and samples MISO on the rising one
  set outside [list -clock spi_sclk]
  set_input_delay {*}$outside -clock_fall -max 10.0 $spi_in
  set_input_delay {*}$outside -clock_fall -min 0.0 $spi_in
  set_output_delay {*}$outside -max 10.0 [get_ports spi_miso]
  set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]
} else {
  # Scan chain k enters on sa_data[k] and leaves on mo_data[k]
  # sb_clk and spi_sclk to sa_clk, only through the scan inputs' second reference: no hold relation
  set_false_path -hold -from [get_clocks {sb_clk spi_sclk}] -to [get_clocks sa_clk]
  set chain_clocks {core_clk core_clk core_clk core_clk core_clk sa_clk sb_clk spi_sclk}
  for {set k 0} {$k < 8} {incr k} {
    set outside [list -clock [lindex $chain_clocks $k]]
    set_input_delay {*}$outside -max 10.0 [get_ports "sa_data\[$k\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "sa_data\[$k\]"]
    set_output_delay {*}$outside -max 10.0 [get_ports "mo_data\[$k\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "mo_data\[$k\]"]
  }

  # Other pins at the shift clock
  set outside [list -clock sa_clk]
  set_input_delay {*}$outside -max 10.0 [get_ports sa_frame]
  set_input_delay {*}$outside -min 0.0 [get_ports sa_frame]
  set outside [list -clock sb_clk]
  set_input_delay {*}$outside -max 10.0 $sample_b
  set_input_delay {*}$outside -min 0.0 $sample_b
  set outside [list -clock spi_sclk]
  set_input_delay {*}$outside -max 10.0 $spi_in
  set_input_delay {*}$outside -min 0.0 $spi_in
  set_output_delay {*}$outside -max 10.0 [get_ports spi_miso]
  set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]
  set outside [list -clock core_clk]
  set core_outputs [get_ports {mo_clk mo_valid mo_cardiac_trig mo_resp_gate irq_n}]
  set_output_delay {*}$outside -max 10.0 $core_outputs
  set_output_delay {*}$outside -min 0.0 $core_outputs
}

# mo_clk carries its own generated clock, so the timer ends no path there, and its delay only
# completes the port's constraints
if {$mode ne "shift"} {
  set outside [list -clock core_clk]
  set_output_delay {*}$outside -clock_fall -max 0.0 [get_ports mo_clk]
  set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports mo_clk]
  # irq_n is a level with no board budget. Its pad alone takes 4.5 ns into 10 pF at the slow corner,
  # so it is given two core periods from the clock edge to settle.
  set_max_delay [expr {2 * $core_period}] -to [get_ports irq_n]
}

# Before the tree the clocks are ideal, and mo_clk would reach its pin with no delay at all. The flow
# gives it the slow-corner delay of its divider flop and output pad instead (0.4 and 4.6 ns).
if {$mode eq "flow" && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -source 5.0 [get_clocks mo_clk]
}

# Motion port: the launch enable is high only in the core cycle that starts half way through mo_clk's
# high phase, so data has 12.5 ns to the next rising mo_clk edge. The testbench asserts the enable's
# phase against mo_clk on every byte.
if {$mode ne "shift"} {
  set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to $motion
  # The same enable holds the data 4.17 ns past the previous rising mo_clk edge
  set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $motion
}

# With the slow and fast corners loaded in one session, the flow gives mo_clk a latency that mixes them.
# The motion port then reads about 5 ns worse in setup than in sign-off, which loads one corner at a
# time, and over 3 ns short of hold at the fast corner. After the tree the flow's repairs therefore
# leave the port to sign-off, rather than insert delay into the outputs.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  # Motion port, flow only
  set_false_path -from [get_clocks core_clk] -to $motion
}

# spi_miso's output enable follows spi_cs_n through the pads. The master takes spi_miso only in the
# data phase, at least sixteen spi_sclk periods after spi_cs_n falls, so the enable gets two periods.
if {$mode ne "shift"} {
  set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
  # Hold stays on the edge that launches spi_cs_n
  set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
}

# Crossings are bounded by the shorter of the two periods without clock latency, and have no hold
# check. A Gray pointer can change on consecutive edges of its own clock, so its bits must land within
# that clock's period too. Only the held SPI read word takes the receiving period.
set crossing_period [expr {min($core_period, $sample_period)}]
# sa_clk to core_clk: FIFO write pointer in Gray code and the words it qualifies
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sa_clk] -to [get_clocks core_clk]
# sa_clk to core_clk: synchronized, no hold relation
set_false_path -hold -from [get_clocks sa_clk] -to [get_clocks core_clk]
# sb_clk to core_clk: FIFO write pointer in Gray code and the words it qualifies
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sb_clk] -to [get_clocks core_clk]
# sb_clk to core_clk: synchronized, no hold relation
set_false_path -hold -from [get_clocks sb_clk] -to [get_clocks core_clk]
# core_clk to sa_clk: FIFO read pointer in Gray code, port reset and enable
set_max_delay $crossing_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sa_clk]
# core_clk to sa_clk: synchronized, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sa_clk]
# core_clk to sb_clk: FIFO read pointer in Gray code, port reset and enable
set_max_delay $crossing_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sb_clk]
# core_clk to sb_clk: synchronized, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sb_clk]
# spi_sclk to core_clk: request toggle and the held address and data it qualifies
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# spi_sclk to core_clk: synchronized, no hold relation
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
if {$mode ne "shift"} {
  # spi_cs_n into the core's synchronizer that arms the SPI slave. Its budget counts from the spi_sclk
  # edge, but the flag only has to rise within spi_cs_n's 50 ns high time, so two core periods bound it.
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
}
# core_clk to spi_sclk: read data, fetched during the turnaround byte and held until it is shifted out
set_max_delay $spi_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# core_clk to spi_sclk: held data, no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# The scan inputs of the sb_clk and spi_sclk chains arrive on port A pins, which time them against
# sa_clk outside shift. Low scan_en leaves these paths unused, so they are bounded like crossings.
if {$mode ne "shift"} {
  # sa_data[6] to the sb_clk chain
  set_max_delay $sample_period -ignore_clock_latency -from [get_ports {sa_data[6]}] -to [get_clocks sb_clk]
  # sa_data[7] to the spi_sclk chain
  set_max_delay $spi_period -ignore_clock_latency -from [get_ports {sa_data[7]}] -to [get_clocks spi_sclk]
  if {$mode eq "func"} {
    # sa_data[6]: no hold relation to sb_clk
    set_false_path -hold -from [get_ports {sa_data[6]}] -to [get_clocks sb_clk]
    # sa_data[7]: no hold relation to spi_sclk
    set_false_path -hold -from [get_ports {sa_data[7]}] -to [get_clocks spi_sclk]
  } else {
    # sa_clk to sb_clk, only through sa_data[6] in the flow: no hold relation
    set_false_path -hold -from [get_clocks sa_clk] -to [get_clocks sb_clk]
    # sa_clk to spi_sclk, only through sa_data[7] in the flow: no hold relation
    set_false_path -hold -from [get_clocks sa_clk] -to [get_clocks spi_sclk]
  }
}

# In the flow, scan_en is free and the scan inputs reach the chain heads in every stage. Their setup
# is bounded by the shift period, as in functional mode, and their hold is timed against the tester's
# 0 ns at each chain's own clock, as in shift mode, so that every hold repair of the flow sees it.
if {$mode eq "flow"} {
  # Scan inputs into the chain heads, bounded by the shift period
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports {sa_data[*]}] -to [get_clocks {core_clk sb_clk spi_sclk}]
  # sb_clk and spi_sclk to sa_clk, only through the scan inputs' second reference: no hold relation
  set_false_path -hold -from [get_clocks {sb_clk spi_sclk}] -to [get_clocks sa_clk]
  set chain_clocks {core_clk core_clk core_clk core_clk core_clk sa_clk sb_clk spi_sclk}
  for {set k 0} {$k < 8} {incr k} {
    set chain_clock [lindex $chain_clocks $k]
    if {$chain_clock eq "sa_clk"} {
      set_input_delay -clock sa_clk -min 0.0 [get_ports "sa_data\[$k\]"]
    } else {
      set_input_delay -clock $chain_clock -min 0.0 -add_delay [get_ports "sa_data\[$k\]"]
    }
  }
}

# Preset and clear arcs stay out of timing, the timer's default. No register that a CONTROL reset
# clears reaches logic that runs on through that reset (make reset-crossings), and rst_n resets all.
# rst_n gets a zero input delay only to complete its constraints
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
# rst_n is asynchronous, and every domain releases it through its own synchronizer. Its assertion
# only has to reach the synchronizers within two core periods. It reaches the flops directly only
# through the test_mode bypass, which shifts at 25 MHz, so outside functional mode the shift period
# bounds it.
if {$mode eq "func"} {
  set reset_bound [expr {2 * $core_period}]
} else {
  set reset_bound 40.0
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# With scan_en free, the sa_clk, sb_clk and spi_sclk chains reach the motion port through the scan-out
# mux. That path only shifts at 25 MHz, so the flow bounds it by the shift period.
if {$mode eq "flow"} {
  foreach launch {sa_clk sb_clk spi_sclk} {
    # Scan-out bound in the flow only
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to $motion
    # Scan-out: no hold relation to mo_clk
    set_false_path -hold -from [get_clocks $launch] -to $motion
  }

  # The core_clk chains' tails reach the motion port through the same muxes, from anywhere on the die,
  # and would be held to the motion port's budget. Once the chains are stitched, the flow bounds them
  # by the shift period too.
  set scan_out [get_pins -quiet ptx_scan_out_*/A1]
  if {[llength $scan_out]} {
    # Scan-out of the core_clk chains, in the flow only
    set_max_delay 40.0 -ignore_clock_latency -through $scan_out -to $motion
  }
}
