# Sign-off modes only: paths that the flow keeps with scan_en free, but a mode rules out

set mode flow
if {[info exists ::env(PTX_MODE)]} { set mode $::env(PTX_MODE) }

if {$mode eq "func"} {
  # With scan_en low, sa_data reaches only port A's capture registers on sa_clk. Its paths into the
  # other clocks end on the scan inputs of the chain heads, which shift mode times.
  set_false_path -from [get_ports {sa_data[*]}] -to [get_clocks {core_clk sb_clk spi_sclk}]
}
