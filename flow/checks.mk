CHECK_TILE_NETLIST := build/xtc_tile/orfs/results/asap7/xtc_tile/base/6_final.v
CHECK_TOP_NETLIST := build/xtc_top/orfs/results/asap7/xtc_top/base/6_final.v
CHECK_TILE_LEF := build/xtc_tile/views/xtc_tile.lef

# core clock periods of the 1.0 and 1.1 GHz grades, for the checks that
# depend on the period
CHECK_PERIODS_PS := 1000 909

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
	python3 scripts/scan_shift.py $(CHECK_TILE_NETLIST) --top xtc_tile --out build/xtc_tile/scan_shift
	$(call SIM_RUN,build/xtc_tile/scan_shift/run.f,scan_shift_tb,build/xtc_tile/scan_shift/scan_shift_dut.sv,-nospecify) \
	  > build/xtc_tile/scan_shift/sim.log 2>&1 || { tail -20 build/xtc_tile/scan_shift/sim.log; exit 1; }
	grep -E "^chain|SCAN SHIFT" build/xtc_tile/scan_shift/sim.log
	grep -q "SCAN SHIFT PASS" build/xtc_tile/scan_shift/sim.log

# The top's chains 0 to 95 pass through the tiles, so the tile's routed
# netlist is simulated with it.
scan-shift-top:
	python3 scripts/scan_shift.py $(CHECK_TOP_NETLIST) --top xtc_top --clocks clk hclk \
	  --block $(CHECK_TILE_NETLIST) --out build/xtc_top/scan_shift
	$(call SIM_RUN,build/xtc_top/scan_shift/run.f,scan_shift_tb,build/xtc_top/scan_shift/scan_shift_dut.sv,-nospecify) \
	  > build/xtc_top/scan_shift/sim.log 2>&1 || { tail -20 build/xtc_top/scan_shift/sim.log; exit 1; }
	grep -E "^chain|SCAN SHIFT" build/xtc_top/scan_shift/sim.log
	grep -q "SCAN SHIFT PASS" build/xtc_top/scan_shift/sim.log

own-checks-tile: check-fanout-tile check-vt-tile scan-shift-tile

# AHB-Lite port paths of the routed top by group; none may lead from an
# input port to hreadyout, hresp or hrdata
AHB_LAYOUT ?= top-final
AHB_RESULTS ?= $(TOP_RESULTS)
AHB_BUILD ?= build/xtc_top/ahb_paths

.PHONY: top-ahb-paths
top-ahb-paths: $(AHB_LAYOUT)
	mkdir -p $(AHB_BUILD)
	DB=$(AHB_RESULTS)/6_final.odb SPEF=$(AHB_RESULTS)/6_final.spef OUT=$(AHB_BUILD)/paths.txt \
	  CORNERS="slow fast" ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_VIEWS=$(TILE_VIEWS) \
	  $(ROUTER) -threads $(TOP_THREADS) -exit -no_init scripts/ahb_paths.tcl > $(AHB_BUILD)/paths.log 2>&1 \
	  || { tail -20 $(AHB_BUILD)/paths.log; exit 1; }
	awk '/^inputs to outputs / { seen++; if ($$NF != 0) found++ } END { exit !(seen == 2 && !found) }' $(AHB_BUILD)/paths.txt \
	  || { echo "input-to-output paths on the AHB-Lite ports"; exit 1; }
