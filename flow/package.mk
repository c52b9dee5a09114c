# Pad list on the 64-lead QFN, with the bad case that it must reject

PAD_ODB ?= build/ptx_top/results/ihp-sg13g2/ptx_top/base/6_final.odb
# The run that built PAD_ODB, as the table names it
PAD_RUN ?= the build at commit $(shell git rev-parse --short HEAD)
PAD_WORK = build/own_package
PAD_LIST = openroad -python -no_splash -exit scripts/pad_list.py --odb $(PAD_ODB) --run "$(PAD_RUN)"
# PAD_LEADS names a file of pad and lead pairs (or "paddle") to check instead of the proposal
PAD_LEADS ?=
# PAD_DIE_OFFSET places the die this many mm north of the paddle's centre instead of the searched position
PAD_DIE_OFFSET ?=

.PHONY: pad-list pad-list-bad

pad-list:
	$(PAD_LIST) $(if $(PAD_LEADS),--leads $(PAD_LEADS)) $(if $(PAD_DIE_OFFSET),--die-offset-y $(PAD_DIE_OFFSET)) \
	  --out doc/pad_list.rst

# Two neighbouring pads of port B on each other's leads
pad-list-bad:
	@mkdir -p $(PAD_WORK)
	@if $(PAD_LIST) --leads tests/cases/pad_list_bad/leads.txt --out $(PAD_WORK)/pad_list_bad.rst \
	    > $(PAD_WORK)/pad_list_bad.log 2>&1; then \
	  echo "pad_list passed two swapped leads"; exit 1; \
	fi
	@for reason in "order: u_pad_sb_data_1 on lead 20 follows u_pad_sb_data_0 on lead 21" \
	    "crossing: the wire of u_pad_sb_data_0 (lead 21) crosses the wire of u_pad_sb_data_1 (lead 20)"; do \
	  grep -qF "FAIL  $$reason" $(PAD_WORK)/pad_list_bad.log || \
	    { echo "pad_list failed the bad case for another reason"; cat $(PAD_WORK)/pad_list_bad.log; exit 1; }; \
	done
	@if [ "$$(grep -c '^FAIL  ' $(PAD_WORK)/pad_list_bad.log)" != 2 ]; then \
	  echo "pad_list failed the bad case for another reason"; cat $(PAD_WORK)/pad_list_bad.log; exit 1; \
	fi
	@grep "^FAIL" $(PAD_WORK)/pad_list_bad.log
	@echo "pad_list rejected tests/cases/pad_list_bad for its swapped leads"
