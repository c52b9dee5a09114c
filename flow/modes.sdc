# Sign-off modes only: paths that the flow keeps with scan_en free, but a mode rules out

set mode flow
if {[info exists ::env(PTX_MODE)]} { set mode $::env(PTX_MODE) }

if {$mode eq "func"} {
  # With scan_en low, sa_data reaches only port A's capture registers on sa_clk. Its paths into the
  # other clocks end on the scan inputs of the chain heads, which shift mode times, so here they keep
  # only the shift period as their bound.
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports {sa_data[*]}] -to [get_clocks {core_clk sb_clk spi_sclk}]
  # Scan inputs of the chain heads: no hold relation in functional mode
  set_false_path -hold -from [get_ports {sa_data[*]}] -to [get_clocks {core_clk sb_clk spi_sclk}]
}
