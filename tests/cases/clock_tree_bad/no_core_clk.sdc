# Constraints that clock_tree.tcl must reject: the sample and SPI clocks without core_clk

create_clock -name sa_clk -period 10.0 [get_ports sa_clk]
create_clock -name sb_clk -period 10.0 [get_ports sb_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_propagated_clock [all_clocks]
