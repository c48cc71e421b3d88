STAGE_BUILD := build/stages$(OUTLINE_SUFFIX)
STAGE_THREADS := 4

# The routed top comes from its flow, unless the command line empties this to
# take the layout as it stands.
STAGE_LAYOUT ?= top-final

# one session for each mode and corner at each grade's period, then one
# table of all four sessions for each period
.PHONY: top-stage-slack
top-stage-slack: $(STAGE_LAYOUT)
	for period in $(CHECK_PERIODS_PS); do \
	  runs=$(STAGE_BUILD)/$$period; \
	  mkdir -p $$runs; \
	  rm -f $$runs/*.tsv $$runs/stage_slack.rst; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      log=$$runs/$${mode}_$$corner.log; \
	      CLK_PERIOD_PS=$$period CORNER=$$corner MODE=$$mode OUT=$$runs/$${mode}_$$corner.tsv $(TOP_FLAT) \
	        $(ROUTER) -threads $(STAGE_THREADS) -exit -no_init scripts/stage_slack.tcl > $$log 2>&1 \
	        || { grep FAIL $$log || tail -5 $$log; exit 1; }; \
	    done; \
	  done; \
	  python3 scripts/stage_table.py --runs $$runs --period-ps $$period \
	    --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
	    --tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_RESULTS)/6_final.spef \
	    --out $$runs/stage_slack.rst || exit 1; \
	done

# the integration notes carry the tables of a sign-off run, one for each grade
.PHONY: doc-stage-slack
doc-stage-slack: top-stage-slack
ifeq ($(OUTLINE),square)
	cp $(STAGE_BUILD)/1000/stage_slack.rst doc/stage_slack.rst
	cp $(STAGE_BUILD)/909/stage_slack.rst doc/stage_slack_1100.rst
else
	cp $(STAGE_BUILD)/1000/stage_slack.rst doc/stage_slack_$(OUTLINE).rst
endif
