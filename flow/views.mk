# Hand-off views of the chip, their read-back checks, and the bad cases that each check must reject

VIEWS = build/views
VIEWS_CHECK = $(VIEWS)/check
VIEWS_BAD = build/views_bad
VIEWS_RESULTS = build/ptx_top/results/ihp-sg13g2/ptx_top/base
VIEWS_SIGNOFF = build/signoff/ptx_top
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_JOBS ?= 4
VIEWS_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_CASES = tests/cases/views_bad

# The sign-off's copy of 6_final.odb, in which the slashes of flat names are no longer escaped. Its
# SPEF names only that form, so the netlist and the timing model are written from it.
VIEWS_ODB = $(VIEWS_SIGNOFF)/layout/final.odb

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
VIEWS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
VIEWS_KIT_LEFS = $(VIEWS_PLATFORM)/sg13g2_tech.lef $(VIEWS_PLATFORM)/sg13g2_stdcell.lef \
  $(VIEWS_PLATFORM)/sg13g2_io.lef $(VIEWS_PLATFORM)/bondpad_70x70.lef \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(VIEWS_SRAM)/$(macro).lef)

# Model against full design, on the port checks that the model can carry
VIEWS_TOLERANCE_PS = 10
# Port checks left out of the comparison, as PORT/CHECK, each with its reason here. None at present:
# an input's set_max_delay bounds (rst_n's, spi_cs_n's into the core's synchronizer, the scan inputs'
# in func mode), which no check arc of the model can carry, have rows of their own (max_bound), which
# are reported and not judged, and the input's other paths are judged (scripts/port_timing.tcl).
VIEWS_UNJUDGED =

VIEWS_FILES = $(VIEWS)/ptx_top.gds $(VIEWS)/ptx_top.v $(VIEWS)/ptx_top.lef \
  $(VIEWS)/ptx_top_func.sdc $(VIEWS)/ptx_top_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ptx_top_$(corner).spef $(VIEWS)/ptx_top_$(corner).lib)

.PHONY: views views-files views-check views-check-netlist views-check-gds views-check-bad

views:
	@for file in $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_sealed.gds $(VIEWS_ODB) $(VIEWS_SIGNOFF)/report.json; do \
	  test -f $$file || { echo "views: FAIL, missing $$file"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -j$(VIEWS_JOBS) views-files
	@ls -l $(VIEWS_FILES)
	@$(MAKE) --no-print-directory views-check

views-files: $(VIEWS_FILES)

# Copies of the sealed GDS and of the sign-off's extraction
$(VIEWS)/ptx_top.gds: $(VIEWS_RESULTS)/6_sealed.gds
	cp $< $@

$(VIEWS)/ptx_top_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef
	cp $< $@

$(VIEWS)/ptx_top.v $(VIEWS)/ptx_top.lef $(VIEWS_CHECK)/ptx_top.facts &: $(VIEWS_ODB) scripts/views_write.tcl
	@mkdir -p $(VIEWS_CHECK)
	PTX_ODB=$(VIEWS_ODB) PTX_VIEWS=$(VIEWS) PTX_FACTS=$(VIEWS_CHECK)/ptx_top.facts \
	  openroad -no_splash -threads 1 -exit scripts/views_write.tcl > $(VIEWS_CHECK)/write.log 2>&1 || \
	  { tail -20 $(VIEWS_CHECK)/write.log; exit 1; }
	@grep "^views_write" $(VIEWS_CHECK)/write.log

# Each mode's constraints as the sign-off reads them, in ns and pF; the script also holds them to
# the sign-off's own effective.sdc, which is written in fF
$(VIEWS)/ptx_top_%.sdc: flow/ptx_top.sdc flow/modes.sdc scripts/views_sdc.tcl $(VIEWS_ODB)
	@mkdir -p $(VIEWS_CHECK)
	PTX_ODB=$(VIEWS_ODB) PTX_MODE=$* PTX_SIGNOFF_STA=$(VIEWS_SIGNOFF)/timing/$*/typ_1p20V_25C/sta.tcl \
	  PTX_EFFECTIVE=$(VIEWS_SIGNOFF)/timing/$*/typ_1p20V_25C/effective.sdc PTX_SDC_OUT=$@ \
	  openroad -no_splash -threads 1 -exit scripts/views_sdc.tcl > $(VIEWS_CHECK)/sdc_$*.log 2>&1 || \
	  { tail -20 $(VIEWS_CHECK)/sdc_$*.log; exit 1; }
	@grep "^views_sdc" $(VIEWS_CHECK)/sdc_$*.log

# One session a corner, so that no corner's clock latency leaks into another's model
$(VIEWS)/ptx_top_%.lib: $(VIEWS)/ptx_top_func.sdc $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS_ODB) \
    scripts/views_model.tcl scripts/views_common.tcl
	PTX_ODB=$(VIEWS_ODB) PTX_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef PTX_SDC=$(VIEWS)/ptx_top_func.sdc \
	  PTX_SIGNOFF_STA=$(VIEWS_SIGNOFF)/timing/func/$*/sta.tcl PTX_LIB=$@ \
	  openroad -no_splash -threads 1 -exit scripts/views_model.tcl > $(VIEWS_CHECK)/model_$*.log 2>&1 || \
	  { rm -f $@; tail -20 $(VIEWS_CHECK)/model_$*.log; exit 1; }
	@grep "^views_model" $(VIEWS_CHECK)/model_$*.log

# Read-back checks; each runs, and any failure fails the target
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) views-check-netlist views-check-gds \
	  $(foreach corner,$(VIEWS_CORNERS),views-check-timing-$(corner))

views-check-netlist: VIEWS_NETLIST ?= $(VIEWS)/ptx_top.v
views-check-netlist: VIEWS_LEF ?= $(VIEWS)/ptx_top.lef
views-check-netlist:
	@start=$$(date +%s); \
	PTX_FACTS=$(VIEWS_CHECK)/ptx_top.facts PTX_KIT_LEFS="$(VIEWS_KIT_LEFS)" PTX_LEF=$(VIEWS_LEF) \
	  PTX_NETLIST=$(VIEWS_NETLIST) openroad -no_splash -threads 1 -exit scripts/views_check_netlist.tcl \
	  > $(VIEWS_CHECK)/netlist.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|views_check|      missing)" $(VIEWS_CHECK)/netlist.log; \
	echo "views-check-netlist: $$(( $$(date +%s) - start )) s"; \
	grep -q "^views_check_netlist: PASS" $(VIEWS_CHECK)/netlist.log && test $$status = 0

views-check-gds: VIEWS_GDS ?= $(VIEWS)/ptx_top.gds
views-check-gds:
	@start=$$(date +%s); \
	$(VIEWS_PYTHON) scripts/views_check_gds.py --gds $(VIEWS_GDS) --facts $(VIEWS_CHECK)/ptx_top.facts; status=$$?; \
	echo "views-check-gds: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The full design in openroad with the sign-off's SPEF, then the model in sta, at one corner
VIEWS_TIMING = PTX_CORNER=$* PTX_SDC=$(VIEWS)/ptx_top_func.sdc PTX_SIGNOFF_STA=$(VIEWS_SIGNOFF)/timing/func/$*/sta.tcl
views-check-timing-%:
	@start=$$(date +%s); \
	$(VIEWS_TIMING) PTX_TARGET=design PTX_ODB=$(VIEWS_ODB) PTX_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef \
	  PTX_SIGNOFF_TSV=$(VIEWS_SIGNOFF)/timing/func/$*/sta.tsv PTX_PORTS=$(VIEWS_CHECK)/design_$*.ports \
	  openroad -no_splash -threads 1 -exit scripts/views_check_timing.tcl > $(VIEWS_CHECK)/design_$*.log 2>&1; \
	grep "^views_check_timing" $(VIEWS_CHECK)/design_$*.log; \
	grep -q "port checks written" $(VIEWS_CHECK)/design_$*.log || exit 1; \
	$(MAKE) --no-print-directory views-check-model-$* VIEWS_LIB=$(or $(VIEWS_LIB),$(VIEWS)/ptx_top_$*.lib) \
	  VIEWS_MODEL_LOG=$(VIEWS_CHECK)/model_check_$*.log; status=$$?; \
	echo "views-check-timing-$*: $$(( $$(date +%s) - start )) s"; \
	exit $$status

views-check-model-%:
	@$(VIEWS_TIMING) PTX_TARGET=model PTX_LIB=$(VIEWS_LIB) PTX_WRAPPER=$(basename $(VIEWS_MODEL_LOG)).v \
	  PTX_REFERENCE=$(VIEWS_CHECK)/design_$*.ports PTX_PORTS=$(basename $(VIEWS_MODEL_LOG)).ports \
	  PTX_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) PTX_UNJUDGED="$(VIEWS_UNJUDGED)" \
	  sta -no_splash -exit scripts/views_check_timing.tcl > $(VIEWS_MODEL_LOG) 2>&1; status=$$?; \
	grep -E "^(FAIL|note|views_check)" $(VIEWS_MODEL_LOG); \
	grep -q "^views_check_timing: PASS" $(VIEWS_MODEL_LOG) && test $$status = 0

# Broken copies of the views under build/views_bad; each check must reject its own for the expected
# reason and for no other. Needs the views and the slow corner's design figures from views-check.
# The spi_cs_n case moves its setup arc to spi_sclk, which the full design's worst spi_cs_n path (its
# bound into the core's synchronizer) once hid.
VIEWS_BAD_CORNER = slow_1p08V_125C
views-check-bad:
	@test -f $(VIEWS_CHECK)/design_$(VIEWS_BAD_CORNER).ports || { echo "views-check-bad: run make views first"; exit 1; }
	@mkdir -p $(VIEWS_BAD)
	@sed -e '/^ input spi_mosi;$$/d' -e '1,/spi_mosi,/s/ spi_mosi,//' $(VIEWS)/ptx_top.v > $(VIEWS_BAD)/ptx_top.v
	@sed -e 's/^  SIZE 3700 BY 2508 ;/  SIZE 3700 BY 2500 ;/' $(VIEWS)/ptx_top.lef > $(VIEWS_BAD)/ptx_top.lef
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/shift_arc.py $(VIEWS)/ptx_top_$(VIEWS_BAD_CORNER).lib \
	  $(VIEWS_BAD)/ptx_top_$(VIEWS_BAD_CORNER).lib sa_frame setup_rising 0.05
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/rename_top.py $(VIEWS)/ptx_top.gds $(VIEWS_BAD)/ptx_top.gds ptx_top_chip
	@cp $(VIEWS_CHECK)/ptx_top.facts $(VIEWS_CHECK)/design_$(VIEWS_BAD_CORNER).ports* $(VIEWS_BAD)/
	@$(call views_reject,netlist,views-check-netlist VIEWS_NETLIST=$(VIEWS_BAD)/ptx_top.v, \
	  FAIL +netlist ports: 40$(comma) database signal ports: 41,missing from the netlist: spi_mosi)
	@$(call views_reject,lef,views-check-netlist VIEWS_LEF=$(VIEWS_BAD)/ptx_top.lef, \
	  FAIL +LEF size 3700.0 x 2500.0 um,)
	@$(call views_reject,liberty,views-check-model-$(VIEWS_BAD_CORNER) \
	  VIEWS_LIB=$(VIEWS_BAD)/ptx_top_$(VIEWS_BAD_CORNER).lib VIEWS_MODEL_LOG=$(VIEWS_BAD)/model_check.log, \
	  FAIL +sa_frame setup slack: .* [(]-[0-9.]+ ps[)],)
	@$(VIEWS_PYTHON) $(VIEWS_CASES)/shift_arc.py $(VIEWS)/ptx_top_$(VIEWS_BAD_CORNER).lib \
	  $(VIEWS_BAD)/ptx_top_$(VIEWS_BAD_CORNER)_cs.lib spi_cs_n setup_rising 0.05
	@$(call views_reject,liberty_cs,views-check-model-$(VIEWS_BAD_CORNER) \
	  VIEWS_LIB=$(VIEWS_BAD)/ptx_top_$(VIEWS_BAD_CORNER)_cs.lib VIEWS_MODEL_LOG=$(VIEWS_BAD)/model_check_cs.log, \
	  FAIL +spi_cs_n setup slack: .* [(]-[0-9.]+ ps[)],)
	@$(call views_reject,gds,views-check-gds VIEWS_GDS=$(VIEWS_BAD)/ptx_top.gds, \
	  FAIL +top cells ptx_top_chip$(comma) expected ptx_top,)
	@echo "views-check-bad: every read-back rejected its broken view for the expected reason"

comma = ,
# $(1) case, $(2) target and settings, $(3) the one FAIL line expected (extended regex), $(4) another
# line expected
define views_reject
if $(MAKE) --no-print-directory $(2) VIEWS_CHECK=$(VIEWS_BAD) > $(VIEWS_BAD)/$(1).out 2>&1; then \
  echo "views-check-bad: the $(1) check passed its broken view"; exit 1; \
fi; \
grep -Eq "^$(strip $(3))" $(VIEWS_BAD)/$(1).out || \
  { echo "views-check-bad: the $(1) check failed for another reason"; cat $(VIEWS_BAD)/$(1).out; exit 1; }; \
if [ -n "$(strip $(4))" ] && ! grep -q "$(strip $(4))" $(VIEWS_BAD)/$(1).out; then \
  echo "views-check-bad: the $(1) check failed for another reason"; cat $(VIEWS_BAD)/$(1).out; exit 1; \
fi; \
if [ "$$(grep -c '^FAIL  ' $(VIEWS_BAD)/$(1).out)" != 1 ]; then \
  echo "views-check-bad: the $(1) check failed for more than its broken view"; cat $(VIEWS_BAD)/$(1).out; exit 1; \
fi; \
echo "views-check-bad: $(1) rejected: $$(grep '^FAIL  ' $(VIEWS_BAD)/$(1).out)"
endef
