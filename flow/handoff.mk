HANDOFF := build/handoff$(OUTLINE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The routed levels come from their flows, unless the command line empties
# this to take the databases in build/ as they stand.
HANDOFF_LAYOUT ?= top-final tile-views

HANDOFF_VIEWS := xtc_top.gds xtc_top.lef xtc_top.v xtc_tile.v \
	$(foreach corner,$(HANDOFF_CORNERS),xtc_top_$(corner).lib xtc_top_$(corner).spef xtc_tile_$(corner).spef) \
	$(foreach level,xtc_top xtc_tile,$(level)_func.sdc $(level)_shift.sdc) \
	$(if $(filter $(GRADE_PERIOD_PS),$(CHECK_PERIODS_PS)),xtc_top_func_1100.sdc xtc_tile_func_1100.sdc xtc_top_shift_1100.sdc)

HANDOFF_ROUTER = $(ROUTER) -threads $(HANDOFF_THREADS) -exit -no_init
HANDOFF_TOP = ASAP7_USE_VT="$(TOP_FLAVOURS)" TILE_VIEWS=$(TILE_VIEWS) \
	DB=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef
HANDOFF_TILE = ASAP7_USE_VT="$(TILE_FLAVOURS)" \
	DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_RESULTS)/6_final.spef

# The constraints of a mode are written out resolved at the given core clock
# period, then read back at every corner in a session of their own, where
# read_sdc must print nothing and the constraints written again must be the
# same. The arguments are the level, its session settings, the mode, the
# period in ps, the clock's period in the written file and the file's name.
define handoff_sdc
	sdc=$(HANDOFF)/$(6).sdc; \
	CLK_PERIOD_PS=$(4) CORNERS="$(HANDOFF_CORNERS)" $(2) SDC=constraints/$(1)_$(3).sdc OUT=$$sdc \
	  $(HANDOFF_ROUTER) flow/xtc_top/write_sdc.tcl > $(HANDOFF_WORK)/$(6).log 2>&1 || exit 1; \
	! grep -v '^#' $$sdc | grep -nw source || exit 1; \
	awk '/^create_clock/ && / -name clk / { for (i = 1; i < NF; i++) if ($$i == "-period") period = $$(i + 1) } \
	  END { exit !(period != "" && period + 0 == $(5)) }' $$sdc \
	  || { echo "$$sdc: clk is not at $(5) ps"; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do \
	  back=$(HANDOFF_WORK)/$(6)_$$corner; \
	  CORNERS=$$corner $(2) SDC=$$sdc OUT=$$back.sdc \
	    $(HANDOFF_ROUTER) flow/xtc_top/read_sdc.tcl > $$back.log 2>&1 || exit 1; \
	  ! sed -n '/^read_sdc begins/,/^read_sdc ends/p' $$back.log | grep -E 'WARNING|ERROR|Error' || exit 1; \
	  sed -e '/^#/d' -e 's/ -library [^ ]*//' $$sdc > $$back.written; \
	  sed -e '/^#/d' -e 's/ -library [^ ]*//' $$back.sdc > $$back.read; \
	  cmp $$back.written $$back.read || exit 1; \
	done
endef

.PHONY: handoff
handoff: $(HANDOFF_LAYOUT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)

# layout and netlists
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/xtc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/xtc_top.v
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/xtc_tile.v
	test "$$(grep -c '^ *xtc_tile ' $(HANDOFF)/xtc_top.v)" -eq 16
	grep -q '^module xtc_tile ' $(HANDOFF)/xtc_tile.v

# parasitics
# The kit's extraction rules hold a single RC set, so the flow's extraction
# serves every corner. A second set would need an extraction of its own.
	test "$$(grep -c '^DensityModel' $(HANDOFF_RULES))" -eq 1
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/xtc_top_$$corner.spef || exit 1; \
	  cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/xtc_tile_$$corner.spef || exit 1; \
	done

# constraints by mode and grade
# Shift mode runs both clocks at 4.0 ns at either grade. The top's bounds on
# the crossings and on rst_n follow the functional period, so the top has a
# shift file for each grade, and the tile one for both.
	$(call handoff_sdc,xtc_top,$(HANDOFF_TOP),func,1000,1000,xtc_top_func)
	$(call handoff_sdc,xtc_top,$(HANDOFF_TOP),shift,1000,4000,xtc_top_shift)
	$(call handoff_sdc,xtc_tile,$(HANDOFF_TILE),func,1000,1000,xtc_tile_func)
	$(call handoff_sdc,xtc_tile,$(HANDOFF_TILE),shift,1000,4000,xtc_tile_shift)
ifneq ($(filter $(GRADE_PERIOD_PS),$(CHECK_PERIODS_PS)),)
	$(call handoff_sdc,xtc_top,$(HANDOFF_TOP),func,909,909,xtc_top_func_1100)
	$(call handoff_sdc,xtc_top,$(HANDOFF_TOP),shift,909,4000,xtc_top_shift_1100)
	$(call handoff_sdc,xtc_tile,$(HANDOFF_TILE),func,909,909,xtc_tile_func_1100)
endif

# abstract, checked against the routed top's pins, supply straps and ports
	$(HANDOFF_TOP) LEF=$(HANDOFF)/xtc_top.lef $(HANDOFF_ROUTER) flow/xtc_top/abstract.tcl \
	  > $(HANDOFF_WORK)/xtc_top_lef.log 2>&1
	python3 scripts/check_abstract.py --lef $(HANDOFF)/xtc_top.lef --def $(TOP_RESULTS)/6_final.def \
	  --netlist $(TOP_RESULTS)/6_final.v --top xtc_top --supply-layers M8 M9 \
	  --obstructions M1 M2 M3 M4 M5 M6 M7 --routing-layers M1 M2 M3 M4 M5 M6 M7 M8 M9

# timing views by corner, each against the routed top's own port figures
# Every port of the model must give the routed figure within 10 ps.
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner CORNERS=$$corner $(HANDOFF_TOP) PORTS=$(HANDOFF_WORK)/xtc_top_$${corner}_ports.txt \
	    LIBERTY=$(HANDOFF)/xtc_top_$$corner.lib $(HANDOFF_ROUTER) flow/xtc_top/views.tcl \
	    > $(HANDOFF_WORK)/xtc_top_$${corner}_lib.log 2>&1 || exit 1; \
	done
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/compare_views.py --liberty $(HANDOFF)/xtc_top_$$corner.lib \
	    --ports $(HANDOFF_WORK)/xtc_top_$${corner}_ports.txt --corner $$corner \
	    --sdc $(HANDOFF)/xtc_top_func.sdc --limit-ps 10 --out $(HANDOFF_WORK)/compare_$$corner.txt || status=1; \
	done; \
	exit $$status

# no arc from an input port to the AHB-Lite outputs but test_mode's to
# CORE_NOT_READY (integration notes, section AHB-Lite timing)
	for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/check_arcs.py --liberty $(HANDOFF)/xtc_top_$$corner.lib \
	    --outputs hreadyout hresp 'hrdata*' --clocks hclk --allow 'test_mode:hrdata[3]' || exit 1; \
	done

# manifest
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "missing or empty: $$view" >&2; exit 1; }; \
	  echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; \
	done > MANIFEST.part && mv MANIFEST.part MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt
