TOP_BUILD := build/xtc_top
TOP_THREADS := 4
TOP_CONFIG := flow/xtc_top/config.mk
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/xtc_top/base
TOP_RTL := $(sort $(wildcard rtl/*.sv))
TOP_FLAVOURS := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(TOP_CONFIG))

# the hardened tile's views, from the tile's flow
TILE_VIEWS ?= build/xtc_tile/views
TILE_LEF ?= $(TILE_VIEWS)/xtc_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/xtc_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/xtc_tile_fast.lib
TILE_GDS ?= $(TILE_VIEWS)/xtc_tile.gds

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	NUM_CORES=$(TOP_THREADS) \
	"DONT_USE_CELLS=$(TOP_DONT_USE)" \
	SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD)/synth/synth.v) \
	TOP_FLOORPLAN_DIR=$(abspath $(TOP_BUILD)/floorplan) \
	SET_RC_TCL=$(abspath flow/xtc_top/wire_rc.tcl) \
	TILE_LEF=$(abspath $(TILE_LEF)) \
	TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
	TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) \
	TILE_GDS=$(abspath $(TILE_GDS))

top_hash = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

TOP_SYNTH := $(TOP_BUILD)/stamps/synth.$(call top_hash,$(TOP_FLAVOURS),$(TOP_RTL) constraints/xtc_top.sdc $(SYNTH_SCRIPT) $(TILE_LIB_SLOW) $(TILE_LEF))
TOP_FLOORPLAN := $(TOP_BUILD)/stamps/floorplan.$(call top_hash,$(TOP_SYNTH),scripts/floorplan.py $(TILE_LEF) $(TOP_CONFIG) flow/xtc_top/macros.tcl flow/xtc_top/regions.tcl flow/xtc_top/pdn.tcl flow/xtc_top/wire_rc.tcl flow/common/scan_swap.tcl)
TOP_PLACE := $(TOP_BUILD)/stamps/place.$(call top_hash,$(TOP_FLOORPLAN),flow/common/scan_stitch.tcl flow/xtc_top/report_place.tcl flow/xtc_top/image.tcl)

.PHONY: top-synth top-floorplan top-place top-early top-check-floorplan
top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)

$(TOP_SYNTH):
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/stamps/synth.*
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/stamps $(TOP_RESULTS)
	NUM_CORES=$(TOP_THREADS) ASAP7_USE_VT="$(TOP_FLAVOURS)" RTL_FILES="$(TOP_RTL)" BLACKBOXES=xtc_tile \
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
	  --out $(TOP_BUILD)/floorplan
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_PLACE): $(TOP_FLOORPLAN)
	rm -f $(TOP_BUILD)/stamps/place.*
	$(TOP_ORFS) do-place
	DB=$(TOP_RESULTS)/3_place.odb DEF=$(TOP_BUILD)/placed.def \
	  $(ROUTER) -exit -no_init flow/xtc_top/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	for mode in func shift; do \
	  DB=$(TOP_RESULTS)/3_place.odb SDC=constraints/xtc_top_$$mode.sdc OUT=$(TOP_BUILD)/place_$$mode \
	    ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
	    $(ROUTER) -threads $(TOP_THREADS) -exit -no_init flow/xtc_top/report_place.tcl \
	    > $(TOP_BUILD)/place_report_$$mode.log 2>&1 || exit 1; \
	done
	LEFS="$(TILE_LEF)" DEF=$(TOP_BUILD)/placed.def PNG=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > $(TOP_BUILD)/image.log 2>&1
	touch $@

top-early: $(TOP_PLACE)
	signoff run signoff/xtc_top.toml --early $(TOP_BUILD)/placed.def

top-check-floorplan: $(TOP_PLACE)
	python3 scripts/check_floorplan.py --top-def $(TOP_BUILD)/placed.def --tile-lef $(TILE_LEF) \
	  --tile-def build/xtc_tile/placed.def --tile-netlist build/xtc_tile/synth/synth.v
