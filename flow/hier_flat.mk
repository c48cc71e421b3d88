HIER_FLAT_BUILD := build/hier_flat$(OUTLINE_SUFFIX)
HIER_FLAT_THREADS := 4
HIER_FLAT_TOP_SDC := constraints/xtc_top_func.sdc
HIER_FLAT_TILE_SDC := constraints/xtc_tile_func.sdc
HIER_FLAT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef
HIER_FLAT_TILE_SPEF = $(TILE_RESULTS)/6_final.spef

# Flat slack of the routed top against the top timed with the tile's Liberty
# views and the tile timed alone, path by path. It reads the routed results
# as they stand and never rebuilds them.
HIER_FLAT = ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(HIER_FLAT_TOP_SPEF) \
	TOP_SDC=$(HIER_FLAT_TOP_SDC) \
	TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(HIER_FLAT_TILE_SPEF) \
	TILE_SDC=$(HIER_FLAT_TILE_SDC) \
	TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)

# The flat sessions go first, because the others time the paths they list.
.PHONY: top-hier-flat
top-hier-flat:
	rm -rf $(HIER_FLAT_BUILD)/*.json $(HIER_FLAT_BUILD)/*.paths $(HIER_FLAT_BUILD)/table.*
	mkdir -p $(HIER_FLAT_BUILD)
	for mode in flat top tile; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner OUT=$(HIER_FLAT_BUILD)/$${mode}_$$corner.json \
	      PATH_LIST=$(HIER_FLAT_BUILD)/flat_$$corner.paths $(HIER_FLAT) \
	      $(ROUTER) -threads $(HIER_FLAT_THREADS) -exit -no_init scripts/hier_flat.tcl \
	      > $(HIER_FLAT_BUILD)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HIER_FLAT_BUILD)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/hier_flat.py $(HIER_FLAT_BUILD) --text $(HIER_FLAT_BUILD)/table.txt \
	  --summary $(HIER_FLAT_BUILD)/summary.rst \
	  --rst $(HIER_FLAT_BUILD)/table.rst
