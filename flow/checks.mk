# the outline's routed levels; the outline gives the periods that the checks
# which depend on the period run at (CHECK_PERIODS_PS)
CHECK_TILE_NETLIST = $(TILE_RESULTS)/6_final.v
CHECK_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
CHECK_TILE_LEF = $(TILE_LEF)

.PHONY: check-fanout check-fanout-tile check-fanout-top check-vt check-vt-tile check-vt-top
.PHONY: scan-shift-tile scan-shift-top own-checks-tile

# register fan-out on the routed netlists
check-fanout: check-fanout-tile check-fanout-top
check-fanout-tile: tile-final
	python3 scripts/check_fanout.py $(CHECK_TILE_NETLIST)
check-fanout-top:
	python3 scripts/check_fanout.py $(CHECK_TOP_NETLIST) --lef $(CHECK_TILE_LEF)

# SLVT share
check-vt: check-vt-tile check-vt-top
check-vt-tile: tile-final
	python3 scripts/check_vt.py $(CHECK_TILE_NETLIST)
check-vt-top:
	python3 scripts/check_vt.py $(CHECK_TOP_NETLIST)

# scan shift through every chain of the routed netlists
scan-shift-tile: tile-final
	python3 scripts/scan_shift.py $(CHECK_TILE_NETLIST) --top xtc_tile --out $(TILE_BUILD)/scan_shift
	$(call SIM_RUN,$(TILE_BUILD)/scan_shift/run.f,scan_shift_tb,$(TILE_BUILD)/scan_shift/scan_shift_dut.sv,-nospecify) \
	  > $(TILE_BUILD)/scan_shift/sim.log 2>&1 || { tail -20 $(TILE_BUILD)/scan_shift/sim.log; exit 1; }
	grep -E "^chain|SCAN SHIFT" $(TILE_BUILD)/scan_shift/sim.log
	grep -q "SCAN SHIFT PASS" $(TILE_BUILD)/scan_shift/sim.log

# The top's chains 0 to 95 pass through the tiles, so the tile's routed
# netlist is simulated with it.
scan-shift-top:
	python3 scripts/scan_shift.py $(CHECK_TOP_NETLIST) --top xtc_top --clocks clk hclk \
	  --block $(CHECK_TILE_NETLIST) --out $(TOP_BUILD)/scan_shift
	$(call SIM_RUN,$(TOP_BUILD)/scan_shift/run.f,scan_shift_tb,$(TOP_BUILD)/scan_shift/scan_shift_dut.sv,-nospecify) \
	  > $(TOP_BUILD)/scan_shift/sim.log 2>&1 || { tail -20 $(TOP_BUILD)/scan_shift/sim.log; exit 1; }
	grep -E "^chain|SCAN SHIFT" $(TOP_BUILD)/scan_shift/sim.log
	grep -q "SCAN SHIFT PASS" $(TOP_BUILD)/scan_shift/sim.log

own-checks-tile: check-fanout-tile check-vt-tile scan-shift-tile

# AHB-Lite port paths of the routed top by group; none may lead from an
# input port to hreadyout, hresp or hrdata
AHB_LAYOUT ?= top-final
AHB_RESULTS ?= $(TOP_RESULTS)
AHB_BUILD ?= $(TOP_BUILD)/ahb_paths

.PHONY: top-ahb-paths
top-ahb-paths: $(AHB_LAYOUT)
	mkdir -p $(AHB_BUILD)
	DB=$(AHB_RESULTS)/6_final.odb SPEF=$(AHB_RESULTS)/6_final.spef OUT=$(AHB_BUILD)/paths.txt \
	  CORNERS="slow fast" ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_VIEWS=$(TILE_VIEWS) \
	  $(ROUTER) -threads $(TOP_THREADS) -exit -no_init scripts/ahb_paths.tcl > $(AHB_BUILD)/paths.log 2>&1 \
	  || { tail -20 $(AHB_BUILD)/paths.log; exit 1; }
	awk '/^inputs to outputs / { seen++; if ($$NF != 0) found++ } END { exit !(seen == 2 && !found) }' $(AHB_BUILD)/paths.txt \
	  || { echo "input-to-output paths on the AHB-Lite ports"; exit 1; }

# Equivalence of the routed top with the RTL, the tiles as black boxes
# compared at their pins, in functional mode on both clocks. It stands in
# where the sign-off's RTL check does not pair registers (README, section
# Closed and open). EQUIV_TOP_NETLIST names another netlist, for a check of
# the check on a changed copy.
EQUIV_TOP_BUILD := $(TOP_BUILD)/equivalence
EQUIV_TOP_NETLIST ?= $(TOP_BUILD)/final_functional.v

.PHONY: top-equiv
top-equiv: top-final
	DB=$(TOP_RESULTS)/6_final.odb NETLIST=$(TOP_BUILD)/final_functional.v \
	  $(ROUTER) -exit -no_init flow/xtc_tile/write_netlist.tcl > $(TOP_BUILD)/write_netlist.log 2>&1
	NUM_CORES=$(TOP_THREADS) ASAP7_USE_VT="$(TOP_FLAVOURS)" EQUIV_CLOCKS="clk hclk" \
	  EQUIV_HINTS=$(TOP_BUILD)/synth/stages \
	  $(EQUIV) xtc_top $(EQUIV_TOP_NETLIST) $(EQUIV_TOP_BUILD) --blackbox xtc_tile $(TOP_RTL)

# The floorplan, placed, routed and final databases of this outline against
# those of another build (COMPARE_WITH names its build folder, which holds
# xtc_tile and xtc_top, or their outline's folders): each is written as DEF
# and the two must be the same but for the header's date line.
COMPARE_WITH ?=
COMPARE_STAGES := 2_floorplan 3_place 5_route 6_final
COMPARE_BUILD := build/compare$(OUTLINE_SUFFIX)

.PHONY: compare-layouts
compare-layouts:
	test -n "$(COMPARE_WITH)" || { echo "give COMPARE_WITH=<build folder>"; exit 1; }
	rm -rf $(COMPARE_BUILD)
	mkdir -p $(COMPARE_BUILD)
	status=0; \
	for level in xtc_tile xtc_top; do \
	  ours=build/$${level}$(OUTLINE_SUFFIX)/orfs/results/asap7/$$level/base; \
	  theirs=$(COMPARE_WITH)/$${level}$(OUTLINE_SUFFIX)/orfs/results/asap7/$$level/base; \
	  for stage in $(COMPARE_STAGES); do \
	    for side in ours theirs; do \
	      eval db=\$$$$side/$$stage.odb; \
	      test -f $$db || { echo "missing $$db"; exit 1; }; \
	      DB=$$db DEF=$(COMPARE_BUILD)/$${level}_$${stage}_$$side.def \
	        $(ROUTER) -exit -no_init flow/xtc_top/write_def.tcl > $(COMPARE_BUILD)/$${level}_$${stage}_$$side.log 2>&1 || exit 1; \
	      sed -i '/^# *Created\|^DATE\|^#.*date/Id' $(COMPARE_BUILD)/$${level}_$${stage}_$$side.def; \
	    done; \
	    if cmp -s $(COMPARE_BUILD)/$${level}_$${stage}_ours.def $(COMPARE_BUILD)/$${level}_$${stage}_theirs.def; then \
	      echo "same      $$level $$stage"; \
	    else \
	      echo "DIFFERENT $$level $$stage"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
