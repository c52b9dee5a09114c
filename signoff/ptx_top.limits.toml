# ptx_top, the Seriema-PTX chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "mo_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sa_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample ports, to their own forwarded clocks at the pins
[[timing.port]]
name = "sa_*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

# Motion port and triggers, to the forwarded mo_clk at its pin, into 10 pF
[[timing.port]]
name = "mo_*"
modes = ["func"]
output_ns = [-1.0, 7.5]
load_ff = 10000
against = "pin"

# SPI, mode 0, within the 25 ns half period
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Other pins in functional mode: board driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Sustained workload at the shortest window
[[goal]]
figure = "bench_snapshot_cycles"
max = 4900
