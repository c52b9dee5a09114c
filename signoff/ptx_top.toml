# Sign-off of ptx_top as built by flow/config.mk
include = "signoff/ptx_top.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder; -D work=NAME judges another run of the flow
[vars]
work = "ptx_top"

[files]
synth = "build/$work/results/ihp-sg13g2/ptx_top/base/1_2_yosys.v"
odb = "build/$work/results/ihp-sg13g2/ptx_top/base/6_final.odb"
gds = "build/$work/results/ihp-sg13g2/ptx_top/base/6_sealed.gds"

[[mode]]
name = "func"
sdc = ["flow/ptx_top.sdc", "flow/modes.sdc"]
vars = { PTX_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/ptx_top.sdc", "flow/modes.sdc"]
vars = { PTX_MODE = "shift" }

# Pad cells' Liberty at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The board loads lie above the output pads' Liberty limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_mo_*/pad", "u_pad_irq_n/pad", "u_pad_spi_miso/pad"]
reason = "board loads on the output pads (10 pF on the motion port, triggers and irq_n, 8 pF on spi_miso), within the range of their delay tables"

# Scan flops, chains and the scan-out muxes are added by flow/scan.tcl after synthesis
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "full scan is inserted in the flow, and scan_en is low in functional mode"

# Sample FIFOs: Gray pointers each way, the words they qualify, and the overflow toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a/u_fifo/write_gray", "u_rx_b/u_fifo/write_gray", "u_rx_a/u_fifo/read_gray",
        "u_rx_b/u_fifo/read_gray", "u_rx_a/overflow_toggle", "u_rx_b/overflow_toggle"]
reason = "Gray pointers of the 8-entry sample FIFOs and the overflow toggles"

[[crossing]]
scheme = "qualified"
from = ["u_rx_a/u_fifo/g_entry*entry_data", "u_rx_b/u_fifo/g_entry*entry_data"]
reason = "FIFO words, read only behind the synchronized write pointer"

# SPI: toggle handshake to the core and the words it qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_spi/write_toggle", "u_spi/read_toggle"]
reason = "SPI request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_spi/write_addr_held", "u_spi/write_data_held", "u_spi/read_addr_held"]
reason = "held SPI words, taken by the core only after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_regs/*"]
to = ["u_spi/shift"]
reason = "read data is fetched during the turnaround byte and stays unchanged until spi_sclk loads it"

# SPI: spi_sclk runs only during a transfer, so the SPI logic has no reset synchronizer. rst_n, spi_cs_n
# and the core's armed flag reset it directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi/*"]
modes = ["func"]
reason = "asynchronous reset of the SPI logic. The shifter leaves reset only when spi_cs_n falls with the slave armed, while spi_sclk is low. The held words leave reset with rst_n, but their inputs equal their outputs while the shifter is held, so a release next to an spi_sclk edge changes nothing"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi/u_cs_sync/*"]
modes = ["func"]
reason = "spi_cs_n seen by the core, to arm the SPI slave after rst_n"

[[crossing]]
scheme = "other"
from = ["u_spi/armed"]
to = ["u_spi/*"]
modes = ["func"]
reason = "the armed flag rises only while spi_cs_n is high, when it holds the shifter in reset anyway, and falls only with rst_n, which clears the shifter directly"

# Resets: rst_n and the port reset bits reach every other domain through its reset synchronizer.
# The engine reset bit stays in core_clk, so it is no crossing. Shift mode only shifts the chains,
# and the sign-off searches it for none.
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_regs/reset_a", "u_regs/reset_b"]
modes = ["func"]
reason = "outside pin and CONTROL bits, released by a reset synchronizer in each domain"
