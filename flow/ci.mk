# checks that every landing runs, besides the tile's flow through placement
.PHONY: model-test function-top function-tile flat-reference-test

model-test:
	python3 -m unittest discover -s model

# flat timing's port reference on made-up arrivals, one case of which must fail
flat-reference-test:
	tclsh tests/flat_reference/test.tcl

# The mutant draw takes most of the time. It gets eight threads and runs
# beside the layout's checks, and each run writes to a folder of its own.
function-top:
	signoff run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/xtc_top-function

function-tile:
	signoff run signoff/xtc_tile.toml --only lock,design,bench --out build/signoff/xtc_tile-function

# longest first, so that the two slots end together
CI_TARGETS := function-top tile-views top-early bench-full-fault bench-full \
	function-tile model-test flat-reference-test $(CI_TARGETS) top-check-floorplan top-check-sources

# every level from its sources to GDS, then the sign-off command at both
# grades and the project's own checks; the tile first, because the top's
# level check and power read the tile's report
# The grade levels keep their power goals open as pending rows (the locked
# limits judge the 1.0 GHz goals on the workload at 0.909 ns), which the
# release bars refuse, so they run without --release and end SIGNOFF OPEN.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1100 ?= $(filter-out --release,$(SIGNOFF_FLAGS))

.PHONY: signoff
signoff: tile-views top-final
	signoff run signoff/xtc_tile.toml $(SIGNOFF_FLAGS)
	signoff run signoff/xtc_tile_1100.toml $(SIGNOFF_FLAGS_1100)
	$(MAKE) --no-print-directory check-fanout check-vt scan-shift-tile scan-shift-top top-clock-check top-flat-timing \
	  top-stage-slack top-hier-flat top-check-floorplan top-check-sources top-ahb-paths bench-full bench-full-fault
	signoff run signoff/xtc_top.toml $(SIGNOFF_FLAGS)
	signoff run signoff/xtc_top_1100.toml $(SIGNOFF_FLAGS_1100)
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT= power-tables
