# Utilization, outline, bank latency and current density, with the bad cases that each must reject

PHYS_WORK = build/own_phys
PHYS_ODB ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/6_final.odb
PHYS_SDC ?= flow/ptx_top.sdc
PHYS_CLOCKS ?= propagated
PHYS_SPEF_SLOW ?=
PHYS_SPEF_FAST ?=
PHYS_IR ?= build/signoff/ptx_top/ir
PHYS_THREADS ?= 2
PHYS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PHYS_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PHYS_CASES = tests/cases/phys_bad

BANK_LATENCY = PTX_SDC=$(PHYS_SDC) PTX_CLOCKS=$(PHYS_CLOCKS) PTX_SPEF_SLOW=$(PHYS_SPEF_SLOW) \
  PTX_SPEF_FAST=$(PHYS_SPEF_FAST) PTX_THREADS=$(PHYS_THREADS) \
  openroad -no_splash -exit -threads $(PHYS_THREADS) scripts/bank_latency.tcl

.PHONY: utilization utilization-bad outline outline-bad bank-latency bank-latency-bad current-density \
  current-density-bad

utilization:
	$(PHYS_PYTHON) scripts/utilization.py --odb $(PHYS_ODB)

# Lane 2 deleted from a copy of the database
utilization-bad:
	@mkdir -p $(PHYS_WORK)
	@PTX_ODB=$(PHYS_ODB) PTX_BAD_ODB=$(PHYS_WORK)/utilization_bad.odb \
	  openroad -no_splash -exit $(PHYS_CASES)/utilization_lane_removed.tcl > $(PHYS_WORK)/utilization_bad.log 2>&1 || \
	  { echo "could not build the bad database"; cat $(PHYS_WORK)/utilization_bad.log; exit 1; }
	@if $(PHYS_PYTHON) scripts/utilization.py --odb $(PHYS_WORK)/utilization_bad.odb \
	    >> $(PHYS_WORK)/utilization_bad.log 2>&1; then \
	  echo "utilization passed a database without lane 2"; exit 1; \
	fi
	@grep -q "^utilization: FAIL, .* is below the band" $(PHYS_WORK)/utilization_bad.log || \
	  { echo "utilization failed the bad case for another reason"; cat $(PHYS_WORK)/utilization_bad.log; exit 1; }
	@grep "^utilization: FAIL" $(PHYS_WORK)/utilization_bad.log
	@echo "utilization rejected the database without lane 2 for its low utilization"

outline:
	$(PHYS_PYTHON) scripts/outline.py --odb $(PHYS_ODB) --settings flow/config.mk \
	  --limits signoff/ptx_top.limits.toml

# Settings for a 1,000 um core, which the database does not have and the bank columns do not fit
outline-bad:
	@mkdir -p $(PHYS_WORK)
	@if $(PHYS_PYTHON) scripts/outline.py --odb $(PHYS_ODB) --settings flow/config.mk \
	    --settings $(PHYS_CASES)/outline.mk --limits signoff/ptx_top.limits.toml \
	    > $(PHYS_WORK)/outline_bad.log 2>&1; then \
	  echo "outline passed a 1,000 um core"; exit 1; \
	fi
	@for line in "die is DIE_AREA" "core is CORE_AREA" "core at least 1185 um high"; do \
	  grep -q "^FAIL  $$line" $(PHYS_WORK)/outline_bad.log || \
	    { echo "outline failed the bad case for another reason"; cat $(PHYS_WORK)/outline_bad.log; exit 1; }; \
	done
	@if [ "$$(grep -c '^FAIL  ' $(PHYS_WORK)/outline_bad.log)" != 3 ]; then \
	  echo "outline failed the bad case for another reason"; cat $(PHYS_WORK)/outline_bad.log; exit 1; \
	fi
	@echo "outline rejected $(PHYS_CASES)/outline.mk for its die, core and core height"

bank-latency:
	PTX_ODB=$(PHYS_ODB) PTX_NOTE=runs/bank_latency.rst $(BANK_LATENCY)

# One more register on a read-data bit of bank 5; only bank 5 may show another stage count
bank-latency-bad:
	@mkdir -p $(PHYS_WORK)
	@PTX_ODB=$(PHYS_ODB) PTX_BAD_ODB=$(PHYS_WORK)/bank_bad.odb \
	  openroad -no_splash -exit $(PHYS_CASES)/bank_extra_stage.tcl > $(PHYS_WORK)/bank_bad.log 2>&1 || \
	  { echo "could not build the bad database"; cat $(PHYS_WORK)/bank_bad.log; exit 1; }
	@if PTX_ODB=$(PHYS_WORK)/bank_bad.odb $(BANK_LATENCY) >> $(PHYS_WORK)/bank_bad.log 2>&1; then \
	  echo "bank_latency passed a sixth register"; exit 1; \
	fi
	@grep -q "^  FAIL  bank 5: lanes at 2 registers before and 3/4 after the SRAM" $(PHYS_WORK)/bank_bad.log || \
	  { echo "bank_latency failed the bad case for another reason"; cat $(PHYS_WORK)/bank_bad.log; exit 1; }
	@if grep -E "^  FAIL  bank [0-7]: .*(edges, documented|after the SRAM)" $(PHYS_WORK)/bank_bad.log | \
	    grep -qv "bank 5:"; then \
	  echo "bank_latency failed the bad case for another reason"; cat $(PHYS_WORK)/bank_bad.log; exit 1; \
	fi
	@grep "^  FAIL  bank 5" $(PHYS_WORK)/bank_bad.log
	@echo "bank_latency rejected the extra register behind bank 5"

current-density:
	$(PHYS_PYTHON) scripts/current_density.py --odb $(PHYS_ODB) --lef $(PHYS_LEF) \
	  --current $(PHYS_IR)/VDD.current.csv $(PHYS_IR)/VSS.current.csv

# The two samples differ only in the current of one TopMetal1 strap segment
current-density-bad:
	@mkdir -p $(PHYS_WORK)
	@$(PHYS_PYTHON) scripts/current_density.py --odb $(PHYS_ODB) --lef $(PHYS_LEF) \
	  --current $(PHYS_CASES)/current_good/VDD.current.csv > $(PHYS_WORK)/current_good.log 2>&1 || \
	  { echo "current_density failed the good sample"; cat $(PHYS_WORK)/current_good.log; exit 1; }
	@if $(PHYS_PYTHON) scripts/current_density.py --odb $(PHYS_ODB) --lef $(PHYS_LEF) \
	    --current $(PHYS_CASES)/current_over/VDD.current.csv > $(PHYS_WORK)/current_bad.log 2>&1; then \
	  echo "current_density passed 40 mA in a 2.2 um TopMetal1 strap"; exit 1; \
	fi
	@grep -q "^current_density: FAIL, over the limit on VDD TopMetal1$$" $(PHYS_WORK)/current_bad.log || \
	  { echo "current_density failed the bad case for another reason"; cat $(PHYS_WORK)/current_bad.log; exit 1; }
	@grep "FAIL$$" $(PHYS_WORK)/current_bad.log
	@echo "current_density passed the good sample and rejected the overloaded TopMetal1 strap"

# Signal and clock wires by layer. It stands in for the sign-off's top_layer item, which counts the pad
# pins of the kit's I/O cells and bond pads on TopMetal2 as nets above Metal5.
.PHONY: signal-layers signal-layers-bad
signal-layers:
	openroad -python -no_splash -exit scripts/signal_layers.py --odb $(PHYS_ODB) --top-layer Metal5

# The same database held to Metal4, which its Metal5 wires break
signal-layers-bad:
	@mkdir -p $(PHYS_WORK)
	@if openroad -python -no_splash -exit scripts/signal_layers.py --odb $(PHYS_ODB) --top-layer Metal4 \
	    > $(PHYS_WORK)/signal_layers_bad.log 2>&1; then \
	  echo "signal_layers passed Metal5 wires under a Metal4 limit"; exit 1; \
	fi
	@grep -q "^signal_layers: FAIL, [0-9]* nets routed above Metal4" $(PHYS_WORK)/signal_layers_bad.log || \
	  { echo "signal_layers failed the bad case for another reason"; cat $(PHYS_WORK)/signal_layers_bad.log; exit 1; }
	@echo "signal_layers rejected Metal5 wires under a Metal4 limit"

# Insertion delay and skew of every pad clock, one corner per session, the SRAM clock pins apart
.PHONY: clock-tree clock-tree-bad
PHYS_PLACE_ODB ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/3_place.odb
CLOCK_TREE_SPEF_SLOW = $(or $(PHYS_SPEF_SLOW),build/signoff/ptx_top/parasitics/slow_1p08V_125C.spef)
CLOCK_TREE_SPEF_FAST = $(or $(PHYS_SPEF_FAST),build/signoff/ptx_top/parasitics/fast_1p32V_m40C.spef)
CLOCK_TREE = PTX_THREADS=$(PHYS_THREADS) openroad -no_splash -exit -threads $(PHYS_THREADS) scripts/clock_tree.tcl

clock-tree:
	@mkdir -p $(PHYS_WORK)
	@for run in slow=$(CLOCK_TREE_SPEF_SLOW) fast=$(CLOCK_TREE_SPEF_FAST); do \
	  corner=$${run%%=*}; \
	  PTX_ODB=$(PHYS_ODB) PTX_CORNER=$$corner PTX_SPEF=$${run#*=} $(CLOCK_TREE) \
	    > $(PHYS_WORK)/clock_tree_$$corner.log 2>&1; status=$$?; \
	  grep "^clock_tree" $(PHYS_WORK)/clock_tree_$$corner.log; \
	  [ $$status = 0 ] || { echo "clock_tree stopped at the $$corner corner, log in $(PHYS_WORK)/clock_tree_$$corner.log"; exit 1; }; \
	done

# Constraints without core_clk, then the placed database, which has no tree yet
clock-tree-bad:
	@mkdir -p $(PHYS_WORK)
	@if PTX_ODB=$(PHYS_ODB) PTX_CORNER=slow PTX_SPEF=$(CLOCK_TREE_SPEF_SLOW) \
	    PTX_SDC=tests/cases/clock_tree_bad/no_core_clk.sdc $(CLOCK_TREE) \
	    > $(PHYS_WORK)/clock_tree_bad_sdc.log 2>&1; then \
	  echo "clock_tree passed constraints without core_clk"; exit 1; \
	fi
	@grep -q "^clock_tree: FAIL, the constraints define no clock core_clk" $(PHYS_WORK)/clock_tree_bad_sdc.log || \
	  { echo "clock_tree failed the constraints case for another reason"; tail -5 $(PHYS_WORK)/clock_tree_bad_sdc.log; exit 1; }
	@grep "^clock_tree: FAIL" $(PHYS_WORK)/clock_tree_bad_sdc.log
	@if PTX_ODB=$(PHYS_PLACE_ODB) PTX_CORNER=slow PTX_SPEF=$(CLOCK_TREE_SPEF_SLOW) $(CLOCK_TREE) \
	    > $(PHYS_WORK)/clock_tree_bad_place.log 2>&1; then \
	  echo "clock_tree passed a database without a clock tree"; exit 1; \
	fi
	@grep -q "^clock_tree: FAIL, no clock tree: " $(PHYS_WORK)/clock_tree_bad_place.log || \
	  { echo "clock_tree failed the placed database for another reason"; tail -5 $(PHYS_WORK)/clock_tree_bad_place.log; exit 1; }
	@grep "^clock_tree: FAIL" $(PHYS_WORK)/clock_tree_bad_place.log
	@echo "clock_tree rejected constraints without core_clk and a database without a tree"

# The ECO rounds' wire factor (PTX_ECO_WIRE_FACTOR in flow/eco.tcl) against the sign-off's extraction:
# the nets that the ECO and sizing stages made or changed (6_final_route.odb against PHYS_ODB), their
# placement estimate at unit wire RC and their extracted capacitance at the slow corner
ECO_WIRE_BEFORE ?= $(dir $(PHYS_ODB))6_final_route.odb
ECO_WIRE_SPEF ?= build/signoff/ptx_top/parasitics/slow_1p08V_125C.spef
ECO_WIRE_FACTOR = $(shell sed -n 's/.*WIRE_FACTOR. : \([0-9.]*\)}.*/\1/p' flow/eco.tcl | head -1)
ECO_WIRE_RUN ?=
ECO_WIRE_CASE = tests/cases/eco_wire_bad
.PHONY: eco-wire eco-wire-bad
eco-wire:
	@mkdir -p $(PHYS_WORK)
	PTX_ODB=$(ECO_WIRE_BEFORE) PTX_NETS=$(PHYS_WORK)/eco_wire_before.nets \
	  openroad -no_splash -exit scripts/net_pins.tcl > $(PHYS_WORK)/eco_wire_before.log
	PTX_ODB=$(PHYS_ODB) PTX_NETS=$(PHYS_WORK)/eco_wire_after.nets \
	  openroad -no_splash -exit scripts/net_pins.tcl > $(PHYS_WORK)/eco_wire_after.log
	PTX_ODB=$(PHYS_ODB) PTX_PARASITICS=placement PTX_RC=unit PTX_EST_SPEF=$(PHYS_WORK)/eco_wire_estimate.spef \
	  PTX_REPORT=$(PHYS_WORK)/eco_wire_estimate.tsv \
	  openroad -no_splash -exit scripts/rc_compare.tcl > $(PHYS_WORK)/eco_wire_estimate.log
	python3 scripts/eco_wire_check.py --before $(PHYS_WORK)/eco_wire_before.nets \
	  --after $(PHYS_WORK)/eco_wire_after.nets --estimate $(PHYS_WORK)/eco_wire_estimate.spef \
	  --spef $(ECO_WIRE_SPEF) --rc flow/setrc.tcl --factor "$(ECO_WIRE_FACTOR)" --run "$(ECO_WIRE_RUN)"

# 25 nets made by the stage, 20 of them extracted at three times the estimate's wire capacitance
eco-wire-bad:
	@mkdir -p $(PHYS_WORK)
	@if python3 scripts/eco_wire_check.py --before $(ECO_WIRE_CASE)/generated_before.nets \
	    --after $(ECO_WIRE_CASE)/generated_after.nets --estimate $(ECO_WIRE_CASE)/generated_estimate.spef \
	    --spef $(ECO_WIRE_CASE)/generated_extracted.spef --rc flow/setrc.tcl --factor "$(ECO_WIRE_FACTOR)" \
	    > $(PHYS_WORK)/eco_wire_bad.log 2>&1; then \
	  echo "eco_wire_check passed nets at three times the estimate"; exit 1; \
	fi
	@grep -q "^FAIL  eco wire factor: 20 of 25 made or changed signal nets" $(PHYS_WORK)/eco_wire_bad.log || \
	  { echo "eco_wire_check failed the bad case for another reason"; cat $(PHYS_WORK)/eco_wire_bad.log; exit 1; }
	@echo "eco_wire_check rejected $(ECO_WIRE_CASE): 20 of 25 nets over the factor"
