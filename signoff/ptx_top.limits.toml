# ptx_top, the Seriema-PTX chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Twice the planned size at three lanes (71,907 logic cells at the first synthesis, unit by unit)
cells = 144000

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

# SPI, mode 0, within the 25 ns half period; the 10 pF board load is the motion port's and triggers'
# alone, and spi_miso drives one host input on the board, taken as 8 pF
[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 8000
against = "pin"

# Other pins in functional mode: board driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

# Scan shift at 25 MHz
[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 8000
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Sustained workload at the shortest window: with three lanes it is 96 samples of 640 ns, 7,372 core
# cycles, from a window's close to the last byte of its motion sample
[[goal]]
figure = "bench_snapshot_cycles"
max = 7372

# Outline at RTL freeze: die 3,700 x 2,508 um from the core height at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 9279600
