STAGE_BUILD := build/stages
STAGE_THREADS := 4

# one session for each mode and corner, then one table of all four
.PHONY: top-stage-slack
top-stage-slack: top-final
	mkdir -p $(STAGE_BUILD)
	rm -f $(STAGE_BUILD)/*.tsv
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(STAGE_BUILD)/$${mode}_$$corner.log; \
	    CORNER=$$corner MODE=$$mode OUT=$(STAGE_BUILD)/$${mode}_$$corner.tsv $(TOP_FLAT) \
	      $(ROUTER) -threads $(STAGE_THREADS) -exit -no_init scripts/stage_slack.tcl > $$log 2>&1 \
	      || { grep FAIL $$log || tail -5 $$log; exit 1; }; \
	  done; \
	done
	python3 scripts/stage_table.py --runs $(STAGE_BUILD) \
	  --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	  --tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef \
	  --out $(STAGE_BUILD)/stage_slack.rst

# the integration notes carry the table of a sign-off run
.PHONY: doc-stage-slack
doc-stage-slack: top-stage-slack
	cp $(STAGE_BUILD)/stage_slack.rst doc/stage_slack.rst
