# ORFS settings for ptx_top, by stage

export DESIGN_NAME = ptx_top
export DESIGN_NICKNAME = ptx_top
export PLATFORM = ihp-sg13g2

PTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PTX_FLOW = $(PTX_ROOT)/flow
export PTX_ROOT

# Sources
ifeq ($(PTX_SCRATCH),1)
export VERILOG_FILES = $(PTX_ROOT)/build/ptx_top_scratch/rtl/ptx_top.sv
else
export VERILOG_FILES = $(sort $(wildcard $(PTX_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(PTX_FLOW)/ptx_top.sdc
export PTX_SDC = $(SDC_FILE)

# SRAMs, from the PDK (the platform folder lacks the 256x32 macros)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Corners: repair at slow and fast, macros in both
export CORNERS = slow fast
# Layer and via RC fitted to the sign-off's extraction (scripts/rc_fit.py, runs/rc_calibration.rst)
export LAYER_PARASITICS_FILE = $(PTX_FLOW)/setrc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Yosys's generic ABC pass ran over 37 minutes on the normalizer alone. The liberty mapping that
# follows does the real work, so the generic pass is skipped. Booth multipliers and the speed script
# took the logic cells from 114,974 to 92,402, below the size check's 96,000 (runs/synthesis.rst).
export ABC_AREA = 0
export SYNTH_ARGS = -noabc -booth
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*
# The sine table reads as a 7,680-bit memory, but it is a constant table that maps to gates
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan: the die follows the 38 south pads, the core sits 35 um inside the pad cells.
# The core height is frozen from run P3, whose 1.913 mm2 of placed cells need 3.679 mm2 of free core
# at 52% beside the 1.684 mm2 of SRAMs and halos, or 1,794 um at the core width of 2,989 um, rounded to
# rows. P3 itself ran at 1,775 um (52.9%). The bank columns alone need 1,185 um.
export PTX_CORE_HEIGHT ?= 1798
PTX_DIE_WIDTH = 3700
PTX_DIE_HEIGHT = $(shell echo "$(PTX_CORE_HEIGHT) + 710" | bc)
export DIE_AREA = 0 0 $(PTX_DIE_WIDTH) $(PTX_DIE_HEIGHT)
export CORE_AREA = 355 355 $(shell echo "$(PTX_DIE_WIDTH) - 355" | bc) $(shell echo "$(PTX_DIE_HEIGHT) - 355" | bc)
export FOOTPRINT_TCL = $(PTX_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(PTX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(PTX_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PTX_FLOW)/scan.tcl
export DONT_BUFFER_PORTS = 1

# Pad ring, south and north from the west, east and west from the south
export IO_SOUTH_PINS = \
  u_pad_sa_data_0 u_pad_sa_data_1 u_pad_sa_data_2 u_pad_sa_data_3 u_pad_sa_clk u_pad_sa_frame \
  u_pad_sa_data_4 u_pad_sa_data_5 u_pad_sa_data_6 u_pad_sa_data_7 \
  u_pad_iovss_0 u_pad_iovdd_0 u_pad_vss_0 u_pad_vdd_0 \
  u_pad_sb_data_0 u_pad_sb_data_1 u_pad_sb_data_2 u_pad_sb_data_3 u_pad_sb_clk u_pad_sb_frame \
  u_pad_sb_data_4 u_pad_sb_data_5 u_pad_sb_data_6 u_pad_sb_data_7 \
  u_pad_iovss_1 u_pad_iovdd_1 u_pad_vss_1 u_pad_vdd_1 \
  u_pad_mo_data_0 u_pad_mo_data_1 u_pad_mo_data_2 u_pad_mo_data_3 u_pad_mo_clk u_pad_mo_valid \
  u_pad_mo_data_4 u_pad_mo_data_5 u_pad_mo_data_6 u_pad_mo_data_7
export IO_EAST_PINS = \
  u_pad_mo_cardiac_trig u_pad_mo_resp_gate u_pad_iovdd_2 u_pad_iovss_2 u_pad_vdd_2 u_pad_vss_2
export IO_NORTH_PINS = \
  u_pad_iovss_3 u_pad_iovdd_3 u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso \
  u_pad_irq_n u_pad_core_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
export IO_WEST_PINS = u_pad_vdd_3 u_pad_vss_3

# Supply pads get a filler of this width on both sides. The 1 um filler is left out, since it breaks LU.d.
export PTX_SUPPLY_GAP = 2
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400

# Macros
export PTX_MACRO_HALO = 20
export PTX_CHANNEL = 150
export PTX_STRIP = 40
export PTX_BANK_LOWER = MX
export PTX_BANK_UPPER = R0
export PTX_ACCUM_ORIENT = MX
export PTX_COEF_ORIENT = R0
export MACRO_PLACE_HALO = $(PTX_MACRO_HALO) $(PTX_MACRO_HALO)
# Lane guide: a region between the bank columns for the cells named by PTX_LANE_GUIDE_CELLS during
# global placement only (flow/floorplan.tcl, flow/keepout.tcl). The band is sized so that they fill
# PTX_LANE_GUIDE_DENSITY of it, and PTX_LANE_GUIDE_ALIGN puts it against the coefficient SRAM's halo
# (north) or midway between the accumulator and the coefficient SRAM (center). Global placement with
# the band stops at an overflow of PTX_LANE_GUIDE_OVERFLOW (empty: the flow's 0.1, run to the end);
# the detailed placer legalises from there. Trials (runs/guide_11.rst, runs/guide_13.rst): centred
# and run to the end, the band cost 0.12 ns of placed slack with the lanes alone (G11b) and 0.42 ns
# with the crossbar (G11); north at 0.50, stopped at 0.3 (G13n): -0.355 ns placed and -0.415 after
# global routing, against -0.308 and -0.420 without the guide. On: the guided chip closed setup only
# with the ECO's sizing-only repair, the sizing stage and two move rounds after it (run G13j,
# runs/guide_16.rst), 10.7% more wire than M10 and about 8 hours from an empty build folder. Off, the
# unguided flow of run M10 closed after its ECO and sizing stages, which the chain to the GDS keeps,
# so the guide is off for the clean run (runs/clean_17.rst).
export PTX_LANE_GUIDE ?= 0
export PTX_LANE_GUIDE_DENSITY ?= 0.50
export PTX_LANE_GUIDE_ALIGN ?= north
export PTX_LANE_GUIDE_OVERFLOW ?= 0.3
export PTX_LANE_GUIDE_CELLS ?= ^u_engine/gen_lane[^/]*u_lane/
# The overflow applies to both of the flow's global placements (the first only places the pins)
ifeq ($(PTX_LANE_GUIDE),1)
ifneq ($(strip $(PTX_LANE_GUIDE_OVERFLOW)),)
export GLOBAL_PLACEMENT_ARGS = -overflow $(strip $(PTX_LANE_GUIDE_OVERFLOW))
endif
endif

# Power grid
export PDN_TCL = $(PTX_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Timing-driven placement aborts in the resizer's rebuffering at this size (an assertion in
# sta::RequiredCmp::requiredsSave), so placement is driven by wire length and routability
# Setup repair after placement targets the worst path of each endpoint only. A full TNS repair with hold
# ran past 15 minutes on 3,340 endpoints without finishing its first iteration.
export TNS_END_PERCENT = 0
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PTX_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PTX_FLOW)/post_global_place.tcl

# Scan: chain k enters on sa_data[k] and leaves on mo_data[k]
export PTX_SCAN_CHAINS = core_clk core_clk core_clk core_clk core_clk sa_clk sb_clk spi_sclk

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTX_FLOW)/clock.tcl
export PTX_CTS_REPAIR ?= setup hold
# Hold met by 0.03 ns in the flow left six scan paths 0.029 ns short at sign-off's fast corner
export HOLD_SLACK_MARGIN = 0.08

# Routing: signals on Metal2 to Metal5, layer capacity and SRAM antenna diodes set before global routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PTX_FLOW)/route.tcl
export SKIP_INCREMENTAL_REPAIR ?= 0
# Slew and capacitance repair keeps a fifth in hand, since long nets read worse once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_REPORT_METRICS ?= 1

# Fill cells only: the decap cells break M1.b next to some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
