# Release 1.1: the registered AHB-Lite responses, applied as an ECO to the
# routed top of release 1.0. The patches in eco/ go onto a copy of the
# sources, the copy is synthesized, and the change is made on the routed
# database; the release 1.0 sources and database stay as they are.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
ECO_RESULTS := $(TOP_BUILD)/orfs/results/asap7/xtc_top/eco
ECO_THREADS := 4

eco_hash = $(shell { echo '$(1)'; cat $(2); } | sha256sum | cut -c1-16)

ECO_SOURCE_STAMP := $(ECO_BUILD)/stamps/source.$(call eco_hash,source,$(ECO_PATCHES) $(ECO_COPIED_FILES))
ECO_RTL_PATCHES := $(filter eco/rtl%,$(ECO_PATCHES))
ECO_SYNTH := $(ECO_BUILD)/stamps/synth.$(call eco_hash,$(TOP_FLAVOURS) $(TOP_TILE_KEY),$(ECO_RTL_PATCHES) $(TOP_RTL) constraints/xtc_top.sdc $(SYNTH_SCRIPT) $(SYNTH_KEPT_SCRIPT) $(TOP_TILE_FILES))
ECO_CHANGE := $(ECO_BUILD)/stamps/change.$(call eco_hash,$(ECO_SYNTH) $(TOP_FINAL),scripts/eco_patch.py scripts/eco_frozen.py flow/xtc_top/eco_change.tcl flow/xtc_top/eco.tcl flow/xtc_top/libraries.tcl)
ECO_FINAL := $(ECO_BUILD)/stamps/final.$(call eco_hash,$(ECO_CHANGE),flow/xtc_top/final.tcl)

.PHONY: eco-source eco-synth eco-change eco-final
eco-source: $(ECO_SOURCE_STAMP)
eco-synth: $(ECO_SYNTH)
eco-change: $(ECO_CHANGE)
eco-final: $(ECO_FINAL)

# The copy's design.json names the copy's files.
$(ECO_SOURCE_STAMP): $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE) $(ECO_BUILD)/stamps/source.*
	mkdir -p $(ECO_SOURCE) $(ECO_BUILD)/stamps
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)
	touch $@

# The patched sources flat, as files.synth, and with the slave kept as a
# module, beside the release 1.0 sources kept so, for the patch.
ECO_MODULE := xtc_top_ahb
ECO_INSTANCE := u_north_ahb

define eco_synthesize
	mkdir -p $(ECO_BUILD)/$(1)
	NUM_CORES=$(ECO_THREADS) ASAP7_USE_VT="$(TOP_FLAVOURS)" RTL_FILES="$(2)" BLACKBOXES=xtc_tile KEEP_HIERARCHY="$(4)" \
	  $(SYNTH) $(3) xtc_top constraints/xtc_top.sdc $(ECO_BUILD)/$(1) $(TILE_LIB_SLOW) \
	  > $(ECO_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/synth.log; exit 1; }
endef

ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))

# The netlists follow the RTL patches alone, so a change of the bench patch
# leaves the layout as it is.
$(ECO_SYNTH): | $(ECO_SOURCE_STAMP) $(TOP_SYNTH)
	rm -rf $(ECO_BUILD)/synth $(ECO_BUILD)/synth_kept $(ECO_BUILD)/synth_before $(ECO_BUILD)/stamps/synth.*
	$(call eco_synthesize,synth,$(ECO_RTL),$(SYNTH_SCRIPT),)
	$(call eco_synthesize,synth_kept,$(ECO_RTL),$(SYNTH_KEPT_SCRIPT),$(ECO_MODULE))
	$(call eco_synthesize,synth_before,$(TOP_RTL),$(SYNTH_KEPT_SCRIPT),$(ECO_MODULE))
	touch $@

# the libraries whose functions the patch reads
ECO_LIBERTY = $(foreach flavour,$(subst VT,,$(TOP_FLAVOURS)),\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
	$(foreach group,AO_ INVBUF_ OA_ SIMPLE_,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)$(flavour)VT_SS_nldm_*.lib.gz))) \
	$(TILE_LIB_SLOW)

# The change, then hold repair on the changed database by the release 1.0
# hold ECO script, each with its own log and database.
ECO_ROUTER_ENV = SDC=constraints/xtc_top.sdc CORNERS="slow fast" ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	TILE_VIEWS=$(TILE_VIEWS) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FILL_CELLS="$(TOP_FILL_CELLS)"

$(ECO_CHANGE): $(ECO_SYNTH) $(TOP_FINAL)
	rm -rf $(ECO_BUILD)/change $(ECO_BUILD)/hold $(ECO_RESULTS) $(ECO_BUILD)/stamps/change.*
	mkdir -p $(ECO_BUILD)/change $(ECO_BUILD)/hold $(ECO_RESULTS)
	python3 scripts/eco_patch.py --old $(TOP_RESULTS)/6_final.v --jobs $(ECO_THREADS) \
	  --old-hier $(ECO_BUILD)/synth_before/synth.v --new-hier $(ECO_BUILD)/synth_kept/synth.v --module $(ECO_INSTANCE) \
	  --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/change/patch.tcl --report $(ECO_BUILD)/change/report.txt \
	  > $(ECO_BUILD)/change/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/change/patch.log; exit 1; }
	DB_IN=$(TOP_RESULTS)/6_final.odb DB_OUT=$(ECO_RESULTS)/5_route_change.odb ECO_DIR=$(ECO_BUILD)/change \
	  PATCH=$(ECO_BUILD)/change/patch.tcl $(ECO_ROUTER_ENV) \
	  $(ROUTER) -threads $(ECO_THREADS) -exit -no_init flow/xtc_top/eco_change.tcl > $(ECO_BUILD)/change/change.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/change/change.log; exit 1; }
	grep -E "^(cells added|registers added|cells removed|nets rewired|router markers)" $(ECO_BUILD)/change/change.log
	python3 scripts/eco_frozen.py --patch $(ECO_BUILD)/change/patch.tcl --config signoff/xtc_top_eco.toml
	DB_IN=$(ECO_RESULTS)/5_route_change.odb DB_OUT=$(ECO_RESULTS)/5_route.odb ECO_DIR=$(ECO_BUILD)/hold \
	  ECO_HOLD_MARGIN=10 $(ECO_ROUTER_ENV) \
	  $(ROUTER) -threads $(ECO_THREADS) -exit -no_init flow/xtc_top/eco.tcl > $(ECO_BUILD)/hold/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/hold/eco.log; exit 1; }
	grep -E "^(before|after|hold buffers|router markers)" $(ECO_BUILD)/hold/eco.log
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

$(ECO_FINAL): $(ECO_CHANGE)
	rm -f $(ECO_BUILD)/stamps/final.*
	mkdir -p $(TOP_BUILD)/orfs/logs/asap7/xtc_top/eco $(TOP_BUILD)/orfs/reports/asap7/xtc_top/eco
	$(TOP_ORFS) FLOW_VARIANT=eco do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	for mode in func shift; do \
	  CLOCK_TREE=1 SPEF=$(ECO_RESULTS)/6_final.spef DB=$(ECO_RESULTS)/6_final.odb SDC=constraints/xtc_top_$$mode.sdc \
	    OUT=$(ECO_BUILD)/final_$$mode ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
	    $(ROUTER) -threads $(ECO_THREADS) -exit -no_init flow/xtc_top/report_place.tcl \
	    > $(ECO_BUILD)/final_report_$$mode.log 2>&1 || exit 1; \
	done
	cat $(ECO_BUILD)/final_func/summary.txt $(ECO_BUILD)/final_shift/summary.txt
	LEFS="$(TILE_LEF)" DEF=$(ECO_BUILD)/final.def PNG=$(ECO_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/xtc_top/image.tcl > $(ECO_BUILD)/final_image.log 2>&1
	touch $@

# The project's own checks on the changed database, each into a folder of
# its own, with the release 1.0 results left as they are.
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FLAT = ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	TOP_NETLIST=$(ECO_NETLIST) TOP_SPEF=$(ECO_RESULTS)/6_final.spef \
	TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef

.PHONY: eco-checks eco-flat-timing eco-clock-check eco-scan-shift eco-check-floorplan eco-check-sources
.PHONY: eco-stage-slack eco-doc-stage-slack eco-handoff
eco-checks: eco-flat-timing eco-clock-check eco-scan-shift eco-check-floorplan eco-check-sources eco-stage-slack eco-ahb-paths
	python3 scripts/check_fanout.py $(ECO_NETLIST) --lef $(CHECK_TILE_LEF)
	python3 scripts/check_vt.py $(ECO_NETLIST)

eco-flat-timing eco-clock-check: $(ECO_FINAL)
	mkdir -p $(ECO_CHECKS)
	script=$(if $(filter eco-flat-timing,$@),flat_timing,clock_array); status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner MODE=func OUT=$(ECO_CHECKS)/$${script}_$$corner.txt $(ECO_FLAT) \
	    $(ROUTER) -threads $(ECO_THREADS) -exit -no_init scripts/$$script.tcl \
	    > $(ECO_CHECKS)/$${script}_$$corner.log 2>&1 || status=1; \
	  cat $(ECO_CHECKS)/$${script}_$$corner.txt; \
	done; \
	exit $$status

eco-scan-shift: $(ECO_FINAL)
	python3 scripts/scan_shift.py $(ECO_NETLIST) --top xtc_top --clocks clk hclk \
	  --block $(CHECK_TILE_NETLIST) --out $(ECO_BUILD)/scan_shift
	$(call SIM_RUN,$(ECO_BUILD)/scan_shift/run.f,scan_shift_tb,$(ECO_BUILD)/scan_shift/scan_shift_dut.sv,-nospecify) \
	  > $(ECO_BUILD)/scan_shift/sim.log 2>&1 || { tail -20 $(ECO_BUILD)/scan_shift/sim.log; exit 1; }
	grep -E "^chain|SCAN SHIFT" $(ECO_BUILD)/scan_shift/sim.log
	grep -q "SCAN SHIFT PASS" $(ECO_BUILD)/scan_shift/sim.log

eco-check-floorplan: $(ECO_FINAL)
	python3 scripts/check_floorplan.py --top-def $(ECO_BUILD)/final.def --tile-lef $(TILE_LEF) \
	  --tile-def build/xtc_tile/placed.def --tile-netlist build/xtc_tile/synth/synth.v

eco-check-sources: $(TOP_FLOORPLAN)
	python3 scripts/power_sources.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json --config signoff/xtc_top_eco.toml

# The per-stage table and the views take the changed results through the
# release 1.0 targets, whose own layout is then already built.
ECO_RELEASE_TARGETS = $(MAKE) --no-print-directory TOP_RESULTS=$(ECO_RESULTS) \
	STAGE_BUILD=$(ECO_BUILD)/stages HANDOFF=$(ECO_BUILD)/handoff

eco-stage-slack: $(ECO_FINAL) top-final
	$(ECO_RELEASE_TARGETS) top-stage-slack

eco-doc-stage-slack: eco-stage-slack
	cp $(ECO_BUILD)/stages/stage_slack.rst doc/stage_slack.rst

# Release 1.1's views carry no arc from an input port to the AHB-Lite
# outputs but test_mode's to CORE_NOT_READY.
eco-handoff: $(ECO_FINAL) top-final tile-views
	$(ECO_RELEASE_TARGETS) handoff
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_arcs.py --liberty $(ECO_BUILD)/handoff/xtc_top_$$corner.lib \
	    --outputs hreadyout hresp 'hrdata*' --clocks hclk --allow 'test_mode:hrdata[3]' || exit 1; \
	done

# the AHB-Lite port paths of release 1.0 and of the change, side by side
.PHONY: eco-ahb-paths
eco-ahb-paths: $(ECO_FINAL) top-final
	for variant in base eco; do \
	  results=$(TOP_BUILD)/orfs/results/asap7/xtc_top/$$variant; \
	  DB=$$results/6_final.odb SPEF=$$results/6_final.spef OUT=$(ECO_CHECKS)/ahb_paths_$$variant.txt \
	    CORNERS="slow fast" ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_VIEWS=$(TILE_VIEWS) \
	    $(ROUTER) -threads $(ECO_THREADS) -exit -no_init scripts/ahb_paths.tcl \
	    > $(ECO_CHECKS)/ahb_paths_$$variant.log 2>&1 || exit 1; \
	done
	paste $(ECO_CHECKS)/ahb_paths_base.txt $(ECO_CHECKS)/ahb_paths_eco.txt

# the picture of the changed top for the documents
.PHONY: eco-pictures
eco-pictures: doc/images/xtc_top_eco_routed.png

doc/images/xtc_top_eco_routed.png: $(ECO_FINAL)
	mkdir -p doc/images
	convert $(ECO_BUILD)/final.png -resize 480x480 -colors 64 $@
