# checks that every landing runs, besides the tile's flow through placement
.PHONY: model-test function-top function-tile flat-reference-test

model-test:
	python3 -m unittest discover -s model

# flat timing's port reference on made-up arrivals, one case of which must fail
flat-reference-test:
	tclsh tests/flat_reference/test.tcl

# The order of the two resets at power-up, from four starts: random values
# in every register from three seeds, and all ones. Each run must end with
# RESET ORDER PASS.
RESET_ORDER_BUILD := build/reset_order
RESET_ORDER_STARTS := +verilator+rand+reset+2 +verilator+seed+1,+verilator+rand+reset+2 +verilator+seed+2,+verilator+rand+reset+2 +verilator+seed+3,+verilator+rand+reset+1
.PHONY: reset-order-test
reset-order-test:
	mkdir -p $(RESET_ORDER_BUILD)
	$(BENCH_VERILATE:xtc_tb=xtc_reset_order_tb) --x-initial unique --Mdir $(RESET_ORDER_BUILD)/verilator \
	  $(BENCH_CELLS) $(BENCH_DESIGN) tests/reset_order/xtc_reset_order_tb.sv > $(RESET_ORDER_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(RESET_ORDER_BUILD)/verilator.log; exit 1; }
	@failed=0; n=0; echo "$(RESET_ORDER_STARTS)" | tr ',' '\n' > $(RESET_ORDER_BUILD)/starts; \
	while read -r start; do n=$$((n + 1)); log=$(RESET_ORDER_BUILD)/run$$n.log; \
	  $(RESET_ORDER_BUILD)/verilator/xtc_reset_order_tb $$start > $$log 2>&1; \
	  if grep -q '^RESET ORDER PASS$$' $$log && ! grep -q 'RESET ORDER FAIL' $$log; then echo "pass $$start"; \
	  else echo "FAIL $$start, see $$log"; grep 'RESET ORDER FAIL' $$log; failed=1; fi; \
	done < $(RESET_ORDER_BUILD)/starts; test $$n = 4 && test $$failed = 0

# The mutant draw takes most of the time. It gets eight threads and runs
# beside the layout's checks, and each run writes to a folder of its own.
function-top:
	signoff run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/xtc_top-function

function-tile:
	signoff run signoff/xtc_tile.toml --only lock,design,bench --out build/signoff/xtc_tile-function

# The wide outline's levels are not laid out in CI: its tile's early run
# takes the tile's synthesized netlist, which both outlines share, and its
# top's takes the square top's synthesized netlist, from the same sources and
# constraints (the wide top's own synthesis needs the wide tile's views).
# The floorplan generator then lays out the wide outline from the same
# netlists, and must keep it in its slot and its feed points in the
# sign-off's configuration.
.PHONY: wide-early wide-check-outline
wide-early: tile-synth top-synth
	signoff run signoff/xtc_tile_wide.toml --early $(TILE_SYNTH_BUILD)/synth/synth.v --out build/signoff/xtc_tile_wide-early
	signoff run signoff/xtc_top_wide.toml --early $(TOP_BUILD)/synth/synth.v -D tile_views=$(TILE_VIEWS) \
	  --out build/signoff/xtc_top_wide-early

wide-check-outline: tile-synth top-synth
	python3 scripts/floorplan.py --slot $(WIDE_SLOT) $(if $(WIDE_CHANNEL),--channel $(WIDE_CHANNEL)) \
	  --tile-netlist $(TILE_SYNTH_BUILD)/synth/synth.v \
	  --top-netlist $(TOP_BUILD)/synth/synth.v --out build/ci/wide_floorplan
	python3 scripts/power_sources.py --floorplan build/ci/wide_floorplan/floorplan.json \
	  --config signoff/parts/xtc_top_wide_feeds.toml

# longest first, so that the two slots end together
CI_TARGETS := function-top tile-views top-early bench-full-fault bench-full reset-order-test \
	function-tile model-test flat-reference-test $(CI_TARGETS) top-check-floorplan top-check-sources \
	wide-early wide-check-outline

# One outline's levels: layout to GDS, the sign-off command on each tile
# level (the top's level check and power read the tile's report), the own
# checks on the routed top, the sign-off command on each top level, and the
# hand-off views.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-fanout check-vt scan-shift-tile scan-shift-top top-clock-check top-flat-timing \
	top-stage-slack top-hier-flat top-check-floorplan top-check-sources top-ahb-paths top-equiv

.PHONY: signoff signoff-outline own-checks
own-checks: $(OWN_CHECKS)

# A level with rows in signoff/pending runs without the release bars, which
# refuse them, and ends SIGNOFF OPEN while only those rows fail. Each level's
# last verdict line goes to build/signoff_verdicts, marked when the release
# bars were asked for and left off; a SIGNOFF FAIL stops the outline at once.
SIGNOFF_VERDICTS := build/signoff_verdicts
signoff_level = mkdir -p $(SIGNOFF_VERDICTS); flags="$(SIGNOFF_FLAGS)"; eased=""; \
	if grep -qs "^$(1):" signoff/pending && echo " $$flags " | grep -q " --release "; then \
	  flags=$$(echo " $$flags " | sed 's/ --release / /'); eased=" (run without the release bars, for its pending rows)"; fi; \
	{ signoff run signoff/$(1).toml $$flags; echo $$? > $(SIGNOFF_VERDICTS)/$(1).status; } 2>&1 | tee $(SIGNOFF_VERDICTS)/$(1).log; \
	verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_VERDICTS)/$(1).log | tail -n 1); \
	echo "$${verdict:-no verdict line from $(1)}$$eased" > $(SIGNOFF_VERDICTS)/$(1).verdict; \
	test "$$(cat $(SIGNOFF_VERDICTS)/$(1).status)" = 0

signoff-outline: tile-views top-final
	for level in $(OUTLINE_TILE_LEVELS); do $(call signoff_level,$$level) || exit 1; done
	$(MAKE) --no-print-directory $(OWN_CHECKS)
	for level in $(OUTLINE_TOP_LEVELS); do $(call signoff_level,$$level) || exit 1; done
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=

# Every level of both outlines: the wide outline's layout builds beside the
# square's sign-off runs, and its own sign-off runs follow them, one whole
# sign-off at a time; what both share (the tile's synthesis and the
# workload's port activity) is made first. The bench's full regression and
# the power tables come last.
# The run ends with a status other than 0 when any level's verdict is not
# SIGNOFF PASS under the bars asked for, and names each such level.
SIGNOFF_LEVELS := $(foreach outline,square wide,$(shell sed -n 's/^OUTLINE_T[IO][LP]E*_LEVELS *:= *//p' flow/outline/$(outline).mk))
signoff:
	rm -rf $(SIGNOFF_VERDICTS)
	$(MAKE) --no-print-directory tile-synth $(POWER_VCD_TILE) $(POWER_VCD_TOP)
	$(MAKE) --no-print-directory -j 2 signoff-outline wide-layout
	$(MAKE) --no-print-directory OUTLINE=wide signoff-outline
	$(MAKE) --no-print-directory bench-full bench-full-fault power-tables
	$(MAKE) --no-print-directory signoff-verdicts

.PHONY: signoff-verdicts
signoff-verdicts:
	@open=""; for level in $(SIGNOFF_LEVELS); do \
	  file=$(SIGNOFF_VERDICTS)/$$level.verdict; \
	  if [ ! -s $$file ]; then echo "$$level: no verdict, the level did not run"; open="$$open $$level"; \
	  else line=$$(cat $$file); echo "$$level: $$line"; \
	    case "$$line" in "SIGNOFF PASS "*"(run without the release bars"*) open="$$open $$level" ;; \
	      "SIGNOFF PASS "*) ;; *) open="$$open $$level" ;; esac; fi; \
	done; \
	if [ -n "$$open" ]; then echo "make signoff: not SIGNOFF PASS under the bars asked for ($(or $(SIGNOFF_FLAGS),no flags)):$$open"; exit 1; fi; \
	echo "make signoff: SIGNOFF PASS at every level under the bars asked for ($(or $(SIGNOFF_FLAGS),no flags))"
