# Seal ring and density fill on the flow's GDS

IN ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/6_final.gds
OUT ?= $(dir $(IN))6_sealed.gds

.PHONY: gds-finish
gds-finish:
	@test -f $(IN) || { echo "gds-finish: no $(IN)"; exit 1; }
	$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) scripts/gds_finish.py $(IN) $(OUT)
