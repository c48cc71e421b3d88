TOP_BUILD := build/xtc_top$(OUTLINE_SUFFIX)
TOP_THREADS := 4
TOP_CONFIG := flow/xtc_top/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/xtc_top/base
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_FLAVOURS := $(shell sed -n 's/^export FINAL_VT *= *//p' $(TOP_CONFIG))
TOP_SYNTH_FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TOP_CONFIG))

# the hardened tile's views, from the tile's flow
TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LEF ?= $(TILE_VIEWS)/xtc_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/xtc_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/xtc_tile_fast.lib
TILE_GDS ?= $(TILE_VIEWS)/xtc_tile.gds

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*
# The grade ECO may swap cells to SLVT, but not registers and clock gates,
# which switch their clock pins in every cycle.
TOP_ECO_DONT_USE := $(TOP_DONT_USE) DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD)/synth/synth.v) \
	POWER_VCD=$(abspath $(TOP_POWER_VCD)) \
	TOP_FLOORPLAN_DIR=$(abspath $(TOP_BUILD)/floorplan) \
	SET_RC_TCL=$(abspath flow/xtc_top/wire_rc.tcl) \
	TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
	TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
	TILE_GDS=$(abspath $(TILE_GDS)) \
	$(TOP_OUTLINE_FLOW)

# timing of a stage in both modes at both corners
define top_report
	for mode in func shift; do \
	  $(3) DB=$(TOP_RESULTS)/$(2) SDC=constraints/xtc_top_$$mode.sdc OUT=$(TOP_BUILD)/$(1)_$$mode \
	    ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
	    $(ROUTER) -threads $(TOP_THREADS) -exit -no_init flow/xtc_top/report_place.tcl \
	    > $(TOP_BUILD)/$(1)_report_$$mode.log 2>&1 || exit 1; \
	done
endef

top_hash = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

# The tile's own views are named by the tile's last stamp, which make knows
# before it builds them; views from elsewhere are hashed as files.
ifeq ($(TILE_VIEWS),$(TILE_BUILD)/views)
TOP_TILE_KEY := $(notdir $(TILE_VIEWS_STAMP))
TOP_TILE_FILES :=
else
TOP_TILE_KEY :=
TOP_TILE_FILES := $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LEF) $(TILE_GDS)
endif

TOP_SYNTH := $(TOP_BUILD)/stamps/synth.$(call top_hash,$(TOP_SYNTH_FLAVOURS) $(FLOW_PERIOD_PS) $(TOP_TILE_KEY),$(TOP_RTL) constraints/xtc_top.sdc $(SYNTH_SCRIPT) $(TOP_TILE_FILES))
TOP_FLOORPLAN := $(TOP_BUILD)/stamps/floorplan.$(call top_hash,$(TOP_SYNTH) $(TOP_DONT_USE)$(if $(OUTLINE_SLOT), slot $(OUTLINE_SLOT))$(if $(OUTLINE_CHANNEL), channel $(OUTLINE_CHANNEL)),scripts/floorplan.py $(TOP_CONFIG) flow/xtc_top/macros.tcl flow/xtc_top/regions.tcl flow/xtc_top/pdn.tcl flow/xtc_top/pdn_cleanup.tcl flow/xtc_top/wire_rc.tcl flow/common/scan_swap.tcl)
# The workload's port activity follows from the sources that make it, so
# those are hashed; the file itself is made before placement.
TOP_POWER_VCD ?= $(POWER_VCD_TOP)
TOP_POWER_KEY := $(if $(TOP_POWER_VCD),$(BENCH_DESIGN) $(BENCH_FILES) tests/power/xtc_power_vcd.sv tools/power.tcl flow/common/power.tcl)
TOP_PLACE := $(TOP_BUILD)/stamps/place.$(call top_hash,$(TOP_FLOORPLAN) $(TOP_POWER_VCD)$(if $(TOP_OUTLINE_FLOW), $(TOP_OUTLINE_FLOW)),flow/common/scan_stitch.tcl flow/xtc_top/post_global_place.tcl flow/xtc_top/port_strips.tcl flow/xtc_top/port_buffers.tcl flow/xtc_top/report_place.tcl flow/xtc_top/image.tcl $(TOP_POWER_KEY))
TOP_CTS := $(TOP_BUILD)/stamps/cts.$(call top_hash,$(TOP_PLACE),flow/xtc_top/clock_tree.tcl flow/xtc_top/clock_balance.tcl flow/xtc_top/post_cts.tcl)
TOP_ROUTE := $(TOP_BUILD)/stamps/route.$(call top_hash,$(TOP_CTS),$(TOP_CONFIG) flow/xtc_top/global_route.tcl)
TOP_ECO := $(TOP_BUILD)/stamps/eco.$(call top_hash,$(TOP_ROUTE) $(ECO_PERIOD_PS) $(TOP_ECO_DONT_USE),flow/xtc_top/eco.tcl flow/xtc_top/libraries.tcl flow/common/grade_eco.tcl flow/common/clock_cells.tcl constraints/xtc_top.sdc)
TOP_FINAL := $(TOP_BUILD)/stamps/final.$(call top_hash,$(TOP_ECO),flow/xtc_top/final.tcl)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early top-check-floorplan top-check-sources
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-route: $(TOP_ROUTE)
top-final: $(TOP_FINAL)

# the tile's views come from its own flow unless another folder is named
ifeq ($(TILE_VIEWS),$(TILE_BUILD)/views)
$(TOP_SYNTH): | $(TILE_VIEWS_STAMP)
endif

$(TOP_SYNTH):
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/stamps/synth.*
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/stamps $(TOP_RESULTS)
	NUM_CORES=$(TOP_THREADS) ASAP7_USE_VT="$(TOP_SYNTH_FLAVOURS)" RTL_FILES="$(TOP_RTL)" BLACKBOXES=xtc_tile \
	  $(SYNTH) $(SYNTH_SCRIPT) xtc_top constraints/xtc_top.sdc $(TOP_BUILD)/synth $(TILE_LIB_SLOW) \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/xtc_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	touch $@

# The generator sizes the strips and channels from the synthesized top and
# takes the tile's outline and pins from its abstract.
$(TOP_FLOORPLAN): $(TOP_SYNTH)
	rm -f $(TOP_BUILD)/stamps/floorplan.*
	python3 scripts/floorplan.py --tile-lef $(TILE_LEF) --top-netlist $(TOP_BUILD)/synth/synth.v \
	  $(if $(OUTLINE_SLOT),--slot $(OUTLINE_SLOT)) $(if $(OUTLINE_CHANNEL),--channel $(OUTLINE_CHANNEL)) \
	  --out $(TOP_BUILD)/floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_PLACE): $(TOP_FLOORPLAN) | $(TOP_POWER_VCD)
	rm -f $(TOP_BUILD)/stamps/place.*
	$(TOP_ORFS) do-place
	DB=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_BUILD)/placed.def \
	  $(ROUTER) -exit -no_init flow/xtc_top/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	$(call top_report,place,3_place.odb,)
	LEFS="$(TILE_LEF)" DEF=$(TOP_BUILD)/placed.def PNG=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > $(TOP_BUILD)/image.log 2>&1
	touch $@

# every level of the outline that this layout serves
top-early: $(TOP_PLACE)
	for level in $(OUTLINE_TOP_LEVELS); do \
	  signoff run signoff/$$level.toml --early $(TOP_BUILD)/placed.def --out build/signoff/$$level-early || exit 1; \
	done

# the sign-off's IR feed points must be the floorplan's bumps
TOP_FEEDS := signoff/parts/xtc_top$(OUTLINE_SUFFIX)_feeds.toml
top-check-sources: $(TOP_FLOORPLAN)
	python3 scripts/power_sources.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json --config $(TOP_FEEDS)

top-check-floorplan: $(TOP_PLACE)
	python3 scripts/check_floorplan.py --top-def $(TOP_BUILD)/placed.def --tile-lef $(TILE_LEF) \
	  --top-floorplan $(TOP_BUILD)/floorplan/xtc_top.mk $(if $(OUTLINE_SLOT),--slot $(OUTLINE_SLOT)) \
	  --tile-def $(TILE_BUILD)/placed.def --tile-netlist $(TILE_SYNTH_BUILD)/synth/synth.v

$(TOP_CTS): $(TOP_PLACE)
	rm -f $(TOP_BUILD)/stamps/cts.*
	$(TOP_ORFS) do-cts
	$(call top_report,cts,4_cts.odb,CLOCK_TREE=1)
	cat $(TOP_BUILD)/cts_func/summary.txt
	touch $@

$(TOP_ROUTE): $(TOP_CTS)
	rm -f $(TOP_BUILD)/stamps/route.*
	$(TOP_ORFS) do-route
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_drt.odb
	touch $@

# The grade ECO closes the 1.1 GHz grade on the routed database, then hold is
# repaired there at both corners, and the finishing steps take the result.
TOP_FILL_CELLS := $(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(foreach tag,$(patsubst %VT,%,$(TOP_FLAVOURS)),$(cell)_ASAP7_75t_$(tag)))

$(TOP_ECO): $(TOP_ROUTE)
	rm -f $(TOP_BUILD)/stamps/eco.*
	mkdir -p $(TOP_BUILD)/eco
	DB_IN=$(TOP_RESULTS)/5_route_drt.odb DB_OUT=$(TOP_RESULTS)/5_route_grade.odb ECO_DIR=$(TOP_BUILD)/eco \
	  GRADE_PERIOD_PS=$(ECO_PERIOD_PS) GRADE_SETUP_MARGIN=15 GRADE_RECOVER_SLACK=20 SDC=constraints/xtc_top.sdc CORNERS="slow fast" \
	  ASAP7_USE_VT="$(TOP_FLAVOURS)" DONT_USE_CELLS="$(TOP_ECO_DONT_USE)" TILE_VIEWS=$(TILE_VIEWS) \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(ROUTER) -threads $(TOP_THREADS) -exit -no_init flow/common/grade_eco.tcl > $(TOP_BUILD)/eco/grade.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco/grade.log; exit 1; }
	grep -E "^(before|after|cells swapped|LVT cells)" $(TOP_BUILD)/eco/grade.log
	DB_IN=$(TOP_RESULTS)/5_route_grade.odb DB_OUT=$(TOP_RESULTS)/5_route.odb ECO_DIR=$(TOP_BUILD)/eco \
	  CLK_PERIOD_PS=$(ECO_PERIOD_PS) DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_SL" \
	  ECO_HOLD_MARGIN=10 SDC=constraints/xtc_top.sdc CORNERS="slow fast" ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	  TILE_VIEWS=$(TILE_VIEWS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FILL_CELLS="$(TOP_FILL_CELLS)" \
	  $(ROUTER) -threads $(TOP_THREADS) -exit -no_init flow/xtc_top/eco.tcl > $(TOP_BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco/eco.log; exit 1; }
	grep -E "^(before|after|hold buffers|nets rerouted|router markers)" $(TOP_BUILD)/eco/eco.log
	DB=$(TOP_RESULTS)/5_route.odb DEF=$(TOP_BUILD)/routed.def \
	  $(ROUTER) -exit -no_init flow/xtc_top/write_def.tcl > $(TOP_BUILD)/write_routed_def.log 2>&1
	touch $@

.PHONY: top-eco
top-eco: $(TOP_ECO)

# The finishing step and the GDS merge run one after the other: the merge
# reads the final DEF, and a parallel make would start it beside the step
# that writes that file.
$(TOP_FINAL): $(TOP_ECO)
	rm -f $(TOP_BUILD)/stamps/final.*
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_FLAVOURS)" do-finish
	$(TOP_ORFS) ASAP7_USE_VT="$(TOP_FLAVOURS)" do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	$(call top_report,final,6_final.odb,CLOCK_TREE=1 SPEF=$(TOP_RESULTS)/6_final.spef)
	cat $(TOP_BUILD)/final_func/summary.txt $(TOP_BUILD)/final_shift/summary.txt
	LEFS="$(TILE_LEF)" DEF=$(TOP_BUILD)/final.def PNG=$(TOP_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > $(TOP_BUILD)/final_image.log 2>&1
	touch $@

# flat checks of the routed array: the top's and the tile's routed netlists,
# with the tile's parasitics on each of the 16 copies
TOP_FLAT = ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef

# Both checks run at the core clock period of each speed grade and report by
# period. The layout is rebuilt first unless FLAT_LAYOUT is emptied.
FLAT_LAYOUT ?= $(TOP_FINAL)

.PHONY: top-flat-timing top-clock-check
top-flat-timing: $(FLAT_LAYOUT)
	mkdir -p $(TOP_BUILD)
	status=0; \
	for period in $(CHECK_PERIODS_PS); do \
	  for corner in slow fast; do \
	    out=$(TOP_BUILD)/flat_timing_$${period}_$$corner; \
	    rm -f $$out.txt; \
	    echo "core clock period $$period ps"; \
	    CLK_PERIOD_PS=$$period CORNER=$$corner MODE=func OUT=$$out.txt $(TOP_FLAT) \
	      $(ROUTER) -threads $(TOP_THREADS) -exit -no_init scripts/flat_timing.tcl > $$out.log 2>&1 \
	      || { status=1; grep FAIL $$out.log || tail -5 $$out.log; }; \
	    test ! -f $$out.txt || cat $$out.txt; \
	  done; \
	done; \
	exit $$status

top-clock-check: $(FLAT_LAYOUT)
	mkdir -p $(TOP_BUILD)
	status=0; \
	for period in $(CHECK_PERIODS_PS); do \
	  for corner in slow fast; do \
	    out=$(TOP_BUILD)/clock_array_$${period}_$$corner; \
	    rm -f $$out.txt; \
	    echo "core clock period $$period ps"; \
	    CLK_PERIOD_PS=$$period CORNER=$$corner MODE=func OUT=$$out.txt $(TOP_FLAT) \
	      $(ROUTER) -threads $(TOP_THREADS) -exit -no_init scripts/clock_array.tcl > $$out.log 2>&1 \
	      || { status=1; grep FAIL $$out.log || tail -5 $$out.log; }; \
	    test ! -f $$out.txt || cat $$out.txt; \
	  done; \
	done; \
	exit $$status
