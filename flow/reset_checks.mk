# Reset-domain crossings on the RTL, with the bad case that the check must reject

RDC_WORK = build/reset_crossings
RDC_CASES = tests/cases/reset_crossing_bad

.PHONY: reset-crossings reset-crossings-bad

reset-crossings:
	python3 scripts/reset_crossings.py --settings flow/reset_crossings.toml --work $(RDC_WORK)/ptx_top

# Port A's grant, cleared by port A's reset, reaches port B's count. The variant that clears the grant
# on the clock must pass.
reset-crossings-bad:
	@mkdir -p $(RDC_WORK)
	@if python3 scripts/reset_crossings.py --settings $(RDC_CASES)/bad.toml --work $(RDC_WORK)/bad \
	    > $(RDC_WORK)/bad.log 2>&1; then \
	  echo "reset_crossings passed port A's grant into port B's count"; exit 1; \
	fi
	@grep -qx "unsafe  grant_a (rst_n_a) -> count_b (rst_n_b) via issue_b" $(RDC_WORK)/bad.log && \
	  grep -qx "reset-crossings: 1 unsafe crossings from 1 registers" $(RDC_WORK)/bad.log || \
	  { echo "reset_crossings failed the bad case for another reason"; cat $(RDC_WORK)/bad.log; exit 1; }
	@python3 scripts/reset_crossings.py --settings $(RDC_CASES)/good.toml --work $(RDC_WORK)/good \
	    > $(RDC_WORK)/good.log 2>&1 || \
	  { echo "reset_crossings failed the good variant"; cat $(RDC_WORK)/good.log; exit 1; }
	@grep "^unsafe" $(RDC_WORK)/bad.log
	@echo "reset_crossings rejected $(RDC_CASES) for port A's grant and passed its good variant"
