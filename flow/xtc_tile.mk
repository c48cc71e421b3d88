# Synthesis does not depend on the outline, so both outlines take the tile's
# one synthesized netlist from build/xtc_tile; the layout builds in the
# outline's folder.
TILE_SYNTH_BUILD := build/xtc_tile
TILE_BUILD := build/xtc_tile$(OUTLINE_SUFFIX)
TILE_THREADS := 8
TILE_CONFIG := flow/xtc_tile/config.mk
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/xtc_tile/base
TILE_RTL := $(sort $(filter-out rtl/xtc_top%,$(wildcard rtl/*.sv)))
TILE_FLAVOURS := $(shell sed -n 's/^export FINAL_VT *= *//p' $(TILE_CONFIG))
TILE_SYNTH_FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TILE_CONFIG))

# The platform sets its own list of barred cells, so ours goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
# The grade ECO may swap cells to SLVT, but not registers and clock gates,
# which switch their clock pins in every cycle.
TILE_ECO_DONT_USE := $(TILE_DONT_USE) DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
	WORK_HOME=$(abspath $(TILE_BUILD)/orfs) \
	NUM_CORES=$(TILE_THREADS) \
	"DONT_USE_CELLS=$(TILE_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(abspath $(TILE_SYNTH_BUILD)/synth/synth.v) \
	POWER_VCD=$(abspath $(TILE_POWER_VCD)) \
	TILE_OUTLINE=$(abspath $(TILE_BUILD)/floorplan/xtc_tile.mk) \
	$(TILE_OUTLINE_FLOW)

define tile_report
	for mode in func shift; do \
	  $(3) DB=$(TILE_RESULTS)/$(2) SDC=constraints/xtc_tile_$$mode.sdc ASAP7_USE_VT="$(TILE_FLAVOURS)" \
	  REPORT=$(TILE_BUILD)/$(1)_$$mode.txt PATHS=$(TILE_BUILD)/$(1)_paths_$$mode.txt \
	  CHECKS=$(TILE_BUILD)/$(1)_checks_$$mode.txt \
	  $(ROUTER) -exit -no_init flow/xtc_tile/report_place.tcl > $(TILE_BUILD)/$(1)_report_$$mode.log 2>&1 || exit 1; \
	done
endef

# A stage is named by the hash of its inputs and of the stage before it, so
# it is redone when their content changes and never for a new date alone.
tile_hash = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

TILE_SYNTH := $(TILE_SYNTH_BUILD)/stamps/synth.$(call tile_hash,$(TILE_SYNTH_FLAVOURS) $(FLOW_PERIOD_PS),$(TILE_RTL) constraints/xtc_tile.sdc $(SYNTH_SCRIPT))
TILE_FLOORPLAN := $(TILE_BUILD)/stamps/floorplan.$(call tile_hash,$(TILE_SYNTH) $(TILE_DONT_USE)$(if $(OUTLINE_SLOT), slot $(OUTLINE_SLOT)),$(TILE_CONFIG) scripts/floorplan.py flow/xtc_tile/pdn.tcl flow/xtc_tile/straps.tcl flow/common/scan_swap.tcl)
# The workload's port activity follows from the sources that make it, so
# those are hashed; the file itself is made before placement.
TILE_POWER_VCD ?= $(POWER_VCD_TILE)
TILE_POWER_KEY := $(if $(TILE_POWER_VCD),$(BENCH_DESIGN) $(BENCH_FILES) tests/power/xtc_power_vcd.sv tools/power.tcl flow/common/power.tcl)
TILE_PLACE := $(TILE_BUILD)/stamps/place.$(call tile_hash,$(TILE_FLOORPLAN) $(TILE_POWER_VCD)$(if $(TILE_OUTLINE_FLOW), $(TILE_OUTLINE_FLOW)),flow/common/scan_stitch.tcl flow/xtc_tile/write_def.tcl $(TILE_POWER_KEY))
TILE_CTS := $(TILE_BUILD)/stamps/cts.$(call tile_hash,$(TILE_PLACE),flow/xtc_tile/post_cts.tcl)
TILE_ROUTE := $(TILE_BUILD)/stamps/route.$(call tile_hash,$(TILE_CTS),$(TILE_CONFIG))
TILE_ECO := $(TILE_BUILD)/stamps/eco.$(call tile_hash,$(TILE_ROUTE) $(ECO_PERIOD_PS) $(TILE_ECO_DONT_USE),flow/common/grade_eco.tcl flow/common/clock_cells.tcl flow/xtc_top/libraries.tcl constraints/xtc_tile.sdc)
TILE_FINAL := $(TILE_BUILD)/stamps/final.$(call tile_hash,$(TILE_ECO),$(TILE_CONFIG))
TILE_PLACE_REPORT := $(TILE_BUILD)/stamps/place_report.$(call tile_hash,$(TILE_PLACE),flow/xtc_tile/report_place.tcl)
TILE_CTS_REPORT := $(TILE_BUILD)/stamps/cts_report.$(call tile_hash,$(TILE_CTS),flow/xtc_tile/report_place.tcl)
TILE_VIEWS_STAMP := $(TILE_BUILD)/stamps/views.$(call tile_hash,$(TILE_FINAL),flow/xtc_tile/views.tcl)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-views
tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-place: $(TILE_PLACE_REPORT)
tile-cts: $(TILE_CTS_REPORT)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO)
tile-final: $(TILE_FINAL)
tile-views: $(TILE_VIEWS_STAMP)

$(TILE_SYNTH):
	rm -rf $(TILE_SYNTH_BUILD)/synth $(TILE_SYNTH_BUILD)/stamps/synth.*
	mkdir -p $(TILE_SYNTH_BUILD)/synth $(TILE_SYNTH_BUILD)/stamps
	NUM_CORES=$(TILE_THREADS) ASAP7_USE_VT="$(TILE_SYNTH_FLAVOURS)" RTL_FILES="$(TILE_RTL)" \
	  $(SYNTH) $(SYNTH_SCRIPT) xtc_tile constraints/xtc_tile.sdc $(TILE_SYNTH_BUILD)/synth \
	  > $(TILE_SYNTH_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TILE_SYNTH_BUILD)/synth/synth.log; exit 1; }
	grep -E "cells|registers|area|slack" $(TILE_SYNTH_BUILD)/synth/synth.log | tail -8
	touch $@

# The outline's flow starts from the synthesized netlist, of which the wide
# outline keeps a copy in its own folder for its sign-off's gate-level runs.
$(TILE_FLOORPLAN): $(TILE_SYNTH)
	rm -f $(TILE_BUILD)/stamps/floorplan.*
	mkdir -p $(TILE_BUILD)/stamps $(TILE_RESULTS)
	cp $(TILE_SYNTH_BUILD)/synth/synth.v $(TILE_RESULTS)/1_2_yosys.v
	$(if $(OUTLINE_SUFFIX),mkdir -p $(TILE_BUILD)/synth && cp $(TILE_SYNTH_BUILD)/synth/synth.v $(TILE_BUILD)/synth/synth.v)
	cp constraints/xtc_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth
	python3 scripts/floorplan.py --tile-netlist $(TILE_SYNTH_BUILD)/synth/synth.v $(if $(OUTLINE_SLOT),--slot $(OUTLINE_SLOT)) \
	  --out $(TILE_BUILD)/floorplan
	$(TILE_ORFS) do-floorplan
	touch $@

$(TILE_PLACE): $(TILE_FLOORPLAN) | $(TILE_POWER_VCD)
	rm -f $(TILE_BUILD)/stamps/place.*
	$(TILE_ORFS) do-place
	DB=$(TILE_RESULTS)/3_place.odb DEF=$(TILE_BUILD)/placed.def \
	  $(ROUTER) -exit -no_init flow/xtc_tile/write_def.tcl > $(TILE_BUILD)/write_def.log 2>&1
	touch $@

# timing at both corners, register groups, constraint and supply checks
$(TILE_PLACE_REPORT): $(TILE_PLACE)
	rm -f $(TILE_BUILD)/stamps/place_report.*
	$(call tile_report,place,3_place.odb,)
	cat $(TILE_BUILD)/place_func.txt
	touch $@

$(TILE_CTS_REPORT): $(TILE_CTS)
	rm -f $(TILE_BUILD)/stamps/cts_report.*
	$(call tile_report,cts,4_cts.odb,CLOCK_TREE=1)
	cat $(TILE_BUILD)/cts_func.txt
	touch $@

$(TILE_CTS): $(TILE_PLACE)
	rm -f $(TILE_BUILD)/stamps/cts.*
	$(TILE_ORFS) do-cts
	touch $@

$(TILE_ROUTE): $(TILE_CTS)
	rm -f $(TILE_BUILD)/stamps/route.*
	$(TILE_ORFS) do-route
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route_drt.odb
	touch $@

# the grade ECO on the routed tile, which the finishing steps then take
$(TILE_ECO): $(TILE_ROUTE)
	rm -f $(TILE_BUILD)/stamps/eco.*
	mkdir -p $(TILE_BUILD)/eco
	DB_IN=$(TILE_RESULTS)/5_route_drt.odb DB_OUT=$(TILE_RESULTS)/5_route.odb ECO_DIR=$(TILE_BUILD)/eco \
	  GRADE_PERIOD_PS=$(ECO_PERIOD_PS) GRADE_SETUP_MARGIN=10 GRADE_RECOVER_SLACK=20 SDC=constraints/xtc_tile.sdc CORNERS="slow fast" \
	  ASAP7_USE_VT="$(TILE_FLAVOURS)" DONT_USE_CELLS="$(TILE_ECO_DONT_USE)" \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(ROUTER) -threads $(TILE_THREADS) -exit -no_init flow/common/grade_eco.tcl > $(TILE_BUILD)/eco/grade.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/eco/grade.log; exit 1; }
	grep -E "^(before|after|cells swapped|LVT cells)" $(TILE_BUILD)/eco/grade.log
	touch $@

# The finishing step and the GDS merge run one after the other: the merge
# reads the final DEF, and a parallel make would start it beside the step
# that writes that file.
$(TILE_FINAL): $(TILE_ECO)
	rm -f $(TILE_BUILD)/stamps/final.*
	$(TILE_ORFS) ASAP7_USE_VT="$(TILE_FLAVOURS)" do-finish
	$(TILE_ORFS) ASAP7_USE_VT="$(TILE_FLAVOURS)" do-gds
	DB=$(TILE_RESULTS)/6_final.odb DEF=$(TILE_BUILD)/final.def \
	  $(ROUTER) -exit -no_init flow/xtc_tile/write_def.tcl > $(TILE_BUILD)/write_final_def.log 2>&1
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	touch $@

$(TILE_VIEWS_STAMP): $(TILE_FINAL)
	rm -f $(TILE_BUILD)/stamps/views.*
	mkdir -p $(TILE_BUILD)/views
	for corner in slow fast typical; do \
	  CORNER=$$corner DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef \
	  ASAP7_USE_VT="$(TILE_FLAVOURS)" VIEWS=$(TILE_BUILD)/views \
	  $(ROUTER) -exit -no_init flow/xtc_tile/views.tcl > $(TILE_BUILD)/views/$$corner.log 2>&1 || exit 1; \
	done
	cp $(TILE_BUILD)/final.gds $(TILE_BUILD)/views/xtc_tile.gds
	touch $@

# CI: constraints that match nothing or leave an endpoint open, open supply
# pins and the scan chains, on the placed tile in both modes
.PHONY: ci-tile tile-equiv tile-early
ci-tile: $(TILE_PLACE_REPORT)
	! grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(TILE_BUILD)/place_report_func.log $(TILE_BUILD)/place_report_shift.log
	! grep -H "^Warning" $(TILE_BUILD)/place_checks_func.txt $(TILE_BUILD)/place_checks_shift.txt
	grep -q "^open supply pins: 0$$" $(TILE_BUILD)/place_checks_func.txt
	python3 scripts/check_scan.py $(TILE_BUILD)/placed.def --chains 6

tile-equiv: $(TILE_PLACE)
	DB=$(TILE_RESULTS)/3_place.odb NETLIST=$(TILE_BUILD)/placed_functional.v \
	  $(ROUTER) -exit -no_init flow/xtc_tile/write_netlist.tcl > $(TILE_BUILD)/write_netlist.log 2>&1
	NUM_CORES=$(TILE_THREADS) ASAP7_USE_VT="$(TILE_FLAVOURS)" EQUIV_HINTS=$(TILE_SYNTH_BUILD)/synth/stages \
	  $(EQUIV) xtc_tile $(TILE_BUILD)/placed_functional.v $(TILE_BUILD)/equivalence $(TILE_RTL)

# every level of the outline that this layout serves
tile-early: $(TILE_PLACE)
	for level in $(OUTLINE_TILE_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(TILE_BUILD)/placed.def --out build/signoff/$$level-early || exit 1; \
	done

CI_TARGETS += ci-tile tile-equiv tile-early
