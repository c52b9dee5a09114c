# Scan shift and four-state reset checks, with the bad cases that each must reject

OWN_SIM = build/own_sim
SCAN_ODB ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/6_final.odb
XCHECK_NETLIST ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/1_2_yosys.v

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad xcheck-bad-valid

scan-shift:
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(OWN_SIM)/scan

# Chain 6 loses its head flop, so only chain 6 may fail, in the trace and in the shift
scan-shift-bad:
	@mkdir -p $(OWN_SIM)/scan_bad
	@if python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(OWN_SIM)/scan_bad \
	    --edit tests/cases/scan_bad/skip_flop.py > $(OWN_SIM)/scan_bad/check.log 2>&1; then \
	  echo "scan_shift passed a broken chain"; exit 1; \
	fi
	@grep -q "^FAIL  chain 6 shift: " $(OWN_SIM)/scan_bad/check.log || \
	  { echo "scan_shift failed the bad case for another reason"; cat $(OWN_SIM)/scan_bad/check.log; exit 1; }
	@if grep "^FAIL" $(OWN_SIM)/scan_bad/check.log | \
	    grep -qvE "^FAIL  (chain 6 (trace|shift): |scan shift: [0-9]+ problems$$)"; then \
	  echo "scan_shift failed the bad case for another reason"; cat $(OWN_SIM)/scan_bad/check.log; exit 1; \
	fi
	@grep "^FAIL  chain 6 shift: " $(OWN_SIM)/scan_bad/check.log
	@echo "scan_shift rejected tests/cases/scan_bad for the bypassed head flop of chain 6"

xcheck:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --work $(OWN_SIM)/xcheck

# The mo_clk divider without its reset toggles from an unknown start and never becomes known
xcheck-bad:
	@mkdir -p $(OWN_SIM)/xcheck_bad
	@if scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --work $(OWN_SIM)/xcheck_bad \
	    --edit tests/cases/xcheck_bad/drop_divider_reset.py > $(OWN_SIM)/xcheck_bad/check.log 2>&1; then \
	  echo "xcheck passed a netlist without the mo_clk divider's reset"; exit 1; \
	fi
	@grep -q "^xcheck: .* unknown samples, first mo_clk at " $(OWN_SIM)/xcheck_bad/check.log || \
	  { echo "xcheck failed the bad case for another reason"; cat $(OWN_SIM)/xcheck_bad/check.log; exit 1; }
	@echo "xcheck rejected tests/cases/xcheck_bad for the unknown mo_clk"

# A listed miss: since the motion transmitter loads mo_valid in every cycle, also during reset, this
# variant no longer leaves an unknown output, and the check passes it
xcheck-bad-valid:
	@mkdir -p $(OWN_SIM)/xcheck_bad_valid
	@if scripts/xcheck.sh --netlist $(XCHECK_NETLIST) --work $(OWN_SIM)/xcheck_bad_valid \
	    --edit tests/cases/xcheck_bad/drop_reset.py > $(OWN_SIM)/xcheck_bad_valid/check.log 2>&1; then \
	  echo "xcheck passed a netlist without the mo_valid reset"; exit 1; \
	fi
	@grep -q "^xcheck: .* unknown samples, first mo_valid at " $(OWN_SIM)/xcheck_bad_valid/check.log || \
	  { echo "xcheck failed the bad case for another reason"; cat $(OWN_SIM)/xcheck_bad_valid/check.log; exit 1; }
	@echo "xcheck rejected the netlist without the mo_valid reset"
