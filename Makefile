# Seriema-PTX physical flow (OpenROAD-flow-scripts, ihp-sg13g2)

# Every stage and the sign-off run on 12 threads, since runs repeat exactly only at a fixed count and
# the whole chain has to fit 5 h 30 min on this 15-core machine
NUM_CORES = 12
PTX_SCRATCH ?= 0
ifeq ($(PTX_SCRATCH),1)
WORK = build/ptx_top_scratch
RTL = $(WORK)/rtl/ptx_top.sv
else
WORK = build/ptx_top
RTL = $(sort $(wildcard rtl/*.sv))
endif
RESULTS = $(WORK)/results/ihp-sg13g2/ptx_top/base
PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# ORFS's do- targets have no dependencies between them, so its make must run them one at a time
# even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES) PTX_SCRATCH=$(PTX_SCRATCH)
STAGE = scripts/stage.sh

# Synthesis reads the RTL and the settings above the floorplan section. The SDC only sets the clock
# period for ABC, which config.mk fixes, so a constraint change refreshes the SDC without resynthesis.
SYNTH_INPUTS = $(RTL) "flow/config.mk@\# Floorplan"
FLOW_COMMON = flow/config.mk flow/ptx_top.sdc flow/setup.tcl flow/setrc.tcl
FLOORPLAN_INPUTS = $(WORK)/synth.stamp $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
  flow/tracks.tcl flow/fastroute.tcl
PLACE_INPUTS = $(WORK)/floorplan.stamp $(FLOW_COMMON) flow/scan.tcl flow/keepout.tcl \
  flow/pre_global_place.tcl flow/post_global_place.tcl
CTS_INPUTS = $(WORK)/place.stamp $(FLOW_COMMON) flow/clock.tcl flow/shift_hold.tcl
ROUTE_INPUTS = $(WORK)/cts.stamp $(FLOW_COMMON) flow/route.tcl
ECO_INPUTS = $(WORK)/route.stamp $(FLOW_COMMON) flow/eco.tcl $(PTX_ECO_TCL) scripts/eco_rounds.sh
SIZE_INPUTS = $(WORK)/eco.stamp $(FLOW_COMMON) flow/eco_size.tcl flow/sizing.tcl scripts/eco_size.sh
MOVE_INPUTS = $(WORK)/size.stamp $(FLOW_COMMON) flow/eco_move.tcl flow/moving.tcl flow/sizing.tcl scripts/eco_move.sh
GDS_INPUTS = $(WORK)/size.stamp scripts/gds_finish.py

PTX_ECO_TCL ?=
FUNCTION_JOBS ?= 4

.PHONY: synth floorplan place place-global cts route gds eco size move early signoff record check-floorplan check-floorplan-bad check-guide-bad images \
  cells clean-flow

synth:
	@$(STAGE) $(WORK)/synth.stamp $(SYNTH_INPUTS) -- $(ORFS) clean_synth synth

# ORFS's do- targets run a stage whatever the dates of its inputs
floorplan: synth
	@$(STAGE) $(WORK)/floorplan.stamp $(FLOORPLAN_INPUTS) -- sh -c '\
	  cp flow/ptx_top.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan'

# Setup and hold repair on the placed design, which the stock place stage leaves to the clock tree
place: floorplan
	@rm -f $(WORK)/place_global.stamp
	@$(STAGE) $(WORK)/place.stamp $(PLACE_INPUTS) -- sh -c '\
	  $(ORFS) do-place do-3_6_place_repair_timing && \
	  cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb'

# CI stops after detailed placement, ahead of the timing repair: the early sign-off and the floorplan
# check judge constraints, macros, pads and chains, none of which the repair changes. Global placement
# alone is not enough: it leaves cells in the SRAM halos (1,304 in a trial), which only the detailed
# placer clears, and the floorplan check holds the halos clear.
place-global: floorplan
	@rm -f $(WORK)/place.stamp
	@$(STAGE) $(WORK)/place_global.stamp $(PLACE_INPUTS) -- sh -c '\
	  $(ORFS) do-place && cp $(RESULTS)/3_5_place_dp.odb $(RESULTS)/3_place.odb'

# The tree, then hold repair in shift mode in a session of its own (flow/shift_hold.tcl)
cts: place
	@$(STAGE) $(WORK)/cts.stamp $(CTS_INPUTS) -- sh -c '\
	  $(ORFS) do-cts && rm -f $(RESULTS)/4_cts.odb.shift_hold.ok && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	    PTX_HOLD_IN=4_cts.odb PTX_HOLD_OUT=4_cts.odb && \
	  test -f $(RESULTS)/4_cts.odb.shift_hold.ok'

# Detailed routing and the flow's final report; 6_final_route.odb keeps the routed database for the ECO
route: cts
	@$(STAGE) $(WORK)/route.stamp $(ROUTE_INPUTS) -- sh -c '\
	  $(ORFS) do-route do-finish && cp $(RESULTS)/6_final.odb $(RESULTS)/6_final_route.odb'

# ECO rounds on the routed database (scripts/eco_rounds.sh, flow/eco.tcl): in each, the sign-off
# extracts the database as it stands, the repairs work on those parasitics and the touched nets are
# routed again; ECO_ROUNDS (default 3, in the script) sets their number.
ECO_RECIPE = PTX_ECO_TCL=$(abspath $(PTX_ECO_TCL)) scripts/eco_rounds.sh $(WORK) $(RESULTS) $(NUM_CORES) \
  $(ORFS)
GDS_RECIPE = $(ORFS) do-gds && \
  $(MAKE) --no-print-directory gds-finish IN=$(RESULTS)/6_final.gds OUT=$(RESULTS)/6_sealed.gds
eco: route
	@$(STAGE) $(WORK)/eco.stamp $(ECO_INPUTS) -- sh -c '$(ECO_RECIPE)'

# A sizing round on the sign-off's extraction of the ECO's result (scripts/eco_size.sh,
# flow/eco_size.tcl): cells on the paths under the setup margin change size, nothing else
SIZE_RECIPE = scripts/eco_size.sh $(WORK) $(RESULTS) $(NUM_CORES) $(ORFS)
size: eco
	@$(STAGE) $(WORK)/size.stamp $(SIZE_INPUTS) -- sh -c '$(SIZE_RECIPE)'

# Move rounds on the sign-off's extraction of the sizing stage's result (scripts/eco_move.sh,
# flow/eco_move.tcl): in each of MOVE_ROUNDS (default 2), only if that extraction shows a setup miss,
# at most PTX_MOVE_CELLS (default 20) cells on the paths under the setup margin move nearer the cells
# that they drive and are driven by, and their nets are routed again. It is a trial target outside the
# chain to the GDS: its own view drifts from the extraction as it goes (runs G13g, G13j,
# runs/guide_16.rst), and the RTL now removes the paths that it had to mend.
MOVE_RECIPE = scripts/eco_move.sh $(WORK) $(RESULTS) $(NUM_CORES) $(ORFS)
move: size
	@$(STAGE) $(WORK)/move.stamp $(MOVE_INPUTS) -- sh -c '$(MOVE_RECIPE)'

# The flow's GDS, then the kit's seal ring and density fill
gds: size
	@$(STAGE) $(WORK)/gds.stamp $(GDS_INPUTS) -- sh -c '$(GDS_RECIPE)'

# The ECO round and the GDS on a work folder's routed database (6_final_route.odb) as it stands,
# whatever the stamps of the stages before: for a routed run whose earlier inputs have since changed
.PHONY: eco-rerun size-rerun move-rerun gds-rerun
eco-rerun:
	rm -f $(WORK)/eco.stamp $(WORK)/size.stamp $(WORK)/move.stamp $(WORK)/gds.stamp
	sh -c '$(ECO_RECIPE)'
size-rerun:
	rm -f $(WORK)/size.stamp $(WORK)/move.stamp $(WORK)/gds.stamp
	sh -c '$(SIZE_RECIPE)'
move-rerun:
	rm -f $(WORK)/move.stamp $(WORK)/gds.stamp
	sh -c '$(MOVE_RECIPE)'
gds-rerun:
	rm -f $(WORK)/gds.stamp
	sh -c '$(GDS_RECIPE)'

# Logic cells of the netlist, buffers, ties, pads and SRAMs aside
cells: synth
	@grep -oE "^ *sg13g2_[a-z0-9_]+ " $(RESULTS)/1_2_yosys.v | sort | uniq -c | \
	  awk '$$2 !~ /^sg13g2_(buf|tie|IOPad)/ { logic += $$1 } $$2 ~ /^sg13g2_(buf|tie)/ { other += $$1 } \
	    END { printf "logic cells %d, buffers and ties %d\n", logic, other }'

# Constraints and placement before routing
PLACE_STAGE ?= place
early: $(PLACE_STAGE)
	signoff run signoff/ptx_top.toml --early $(RESULTS)/3_place.odb

# Sign-off, then the project's own checks; every one runs, and any failure fails the target
SIGNOFF_OUTPUTS = PHYS_IR=build/signoff/ptx_top/ir \
  PHYS_SPEF_SLOW=build/signoff/ptx_top/parasitics/slow_1p08V_125C.spef \
  PHYS_SPEF_FAST=build/signoff/ptx_top/parasitics/fast_1p32V_m40C.spef
OWN_CHECKS = scan-shift xcheck utilization outline bank-latency current-density signal-layers clock-tree \
  reset-crossings
# The record check holds a run to the figures committed in runs/signoff.csv. After a change that moves
# them, make record renews the file from the checks that give the figures, and the file is committed.
SIGNOFF_ARGS =
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions,record
signoff: gds
	@status=0; start=$$(date +%s); \
	signoff run signoff/ptx_top.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	echo "signoff $$(date -u -d @$$start +%FT%TZ) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start ))" \
	  >> $(WORK)/stage_times.txt; \
	start=$$(date +%s); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(SIGNOFF_OUTPUTS) || { echo "own check failed: $$check"; status=1; }; \
	done; \
	echo "own-checks $$(date -u -d @$$start +%FT%TZ) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start ))" \
	  >> $(WORK)/stage_times.txt; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory views || { echo "hand-off views failed"; status=1; }; \
	$(MAKE) --no-print-directory pad-list || { echo "pad list failed"; status=1; }; \
	echo "views $$(date -u -d @$$start +%FT%TZ) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start ))" \
	  >> $(WORK)/stage_times.txt; \
	exit $$status

record: gds
	signoff run signoff/ptx_top.toml -j $(NUM_CORES) --only $(RECORD_CHECKS) --record --out build/signoff/record

check-floorplan: $(PLACE_STAGE)
	$(PYTHON) scripts/check_floorplan.py --settings flow/config.mk --odb $(RESULTS)/3_place.odb \
	  --sdc flow/ptx_top.sdc

# The check must reject the bad case's swapped pads and rotated banks, and for those reasons
check-floorplan-bad: $(PLACE_STAGE)
	@mkdir -p $(WORK)
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/config.mk \
	    --settings tests/cases/floorplan_bad/config.mk \
	    --odb $(RESULTS)/3_place.odb --sdc flow/ptx_top.sdc > $(WORK)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep -q "^FAIL  settings: south pad order" $(WORK)/floorplan_bad.log || \
	  { echo "check_floorplan failed the bad case for another reason"; cat $(WORK)/floorplan_bad.log; exit 1; }
	@grep -q "^FAIL  settings: PTX_BANK_UPPER" $(WORK)/floorplan_bad.log || \
	  { echo "check_floorplan failed the bad case for another reason"; cat $(WORK)/floorplan_bad.log; exit 1; }
	@echo "check_floorplan rejected tests/cases/floorplan_bad for its pad order and bank orientation"

# The guide items on a database whose claimed guided cells lie outside the band (or that has no band)
check-guide-bad: $(PLACE_STAGE)
	@mkdir -p $(WORK)
	@if $(PYTHON) scripts/check_floorplan.py --settings flow/config.mk \
	    --settings tests/cases/guide_bad/config.mk \
	    --odb $(RESULTS)/3_place.odb --sdc flow/ptx_top.sdc > $(WORK)/guide_bad.log 2>&1; then \
	  echo "check_floorplan passed guided cells outside the band"; exit 1; \
	fi
	@grep -q "^FAIL  layout: guided cells" $(WORK)/guide_bad.log || \
	  { echo "check_floorplan failed the guide case for another reason"; cat $(WORK)/guide_bad.log; exit 1; }
	@grep -c "^FAIL" $(WORK)/guide_bad.log | grep -qx "[12]" || \
	  { echo "check_floorplan failed the guide case for more than its guide items"; cat $(WORK)/guide_bad.log; exit 1; }
	@echo "check_floorplan rejected tests/cases/guide_bad: claimed guided cells outside the band"

# Layer and via RC for flow/setrc.tcl from a routed run and the sign-off's extraction of it. The
# placement estimate at unit wire RC gives the fit its estimated length per net.
RC_RESULTS ?= $(RESULTS)
RC_SPEF ?= build/signoff/ptx_top/parasitics
RC_RUN ?=
RC_WORK = build/rc_fit
.PHONY: rc-fit rc-fit-bad
rc-fit:
	@mkdir -p $(RC_WORK)
	PTX_ODB=$(RC_RESULTS)/6_final.odb PTX_PARASITICS=placement PTX_RC=unit \
	  PTX_EST_SPEF=$(RC_WORK)/unit_estimate.spef PTX_REPORT=$(RC_WORK)/unit_estimate.tsv \
	  openroad -no_splash -exit scripts/rc_compare.tcl > $(RC_WORK)/unit_estimate.log
	python3 scripts/rc_fit.py --def $(RC_RESULTS)/6_final.def --spef slow=$(RC_SPEF)/slow_1p08V_125C.spef \
	  --spef fast=$(RC_SPEF)/fast_1p32V_m40C.spef --estimate $(RC_WORK)/unit_estimate.spef --run "$(RC_RUN)"

# Two nets whose names the SPEF spells differently from the DEF
rc-fit-bad:
	@mkdir -p $(RC_WORK)
	@if python3 scripts/rc_fit.py --def tests/cases/rc_fit_bad/routed.def \
	    --spef slow=tests/cases/rc_fit_bad/extracted.spef --estimate tests/cases/rc_fit_bad/extracted.spef \
	    > $(RC_WORK)/rc_fit_bad.log 2>&1; then \
	  echo "rc_fit passed a SPEF whose nets are not in the DEF"; exit 1; \
	fi
	@grep -q "^rc_fit: FAIL, only 0 of 2 routed nets are in the SPEF" $(RC_WORK)/rc_fit_bad.log || \
	  { echo "rc_fit failed the bad case for another reason"; cat $(RC_WORK)/rc_fit_bad.log; exit 1; }
	@echo "rc_fit rejected tests/cases/rc_fit_bad for its unmatched net names"

images: place
	$(PYTHON) scripts/placement_images.py --odb $(RESULTS)/3_place.odb --out runs/img

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/*.stamp

# The project's own checks: scan shift, four-state reset, utilization, outline, bank latency, current density
include flow/own_checks.mk
include flow/phys_checks.mk
include flow/gds.mk
include flow/views.mk
include flow/package.mk
include flow/reset_checks.mk

# Model, cases and the function checks of the sign-off
.PHONY: model-test cases function ci
model-test:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

function:
	signoff run signoff/ptx_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(FUNCTION_JOBS)

# Continuous integration: model, bench, mutants and coverage, the flow through detailed placement, early
# sign-off and the floorplan check with its bad case, the ECO wire factor check's bad case, and the reset
# crossing check with its bad case
ci:
	$(MAKE) --no-print-directory model-test function early check-floorplan check-floorplan-bad check-guide-bad eco-wire-bad \
	  reset-crossings-bad reset-crossings PLACE_STAGE=place-global
