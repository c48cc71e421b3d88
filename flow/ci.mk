# checks that every landing runs, besides the tile's flow through placement
.PHONY: model-test function-top function-tile function-eco

model-test:
	python3 -m unittest discover -s model

# The mutant draw takes most of the time. It gets eight threads and runs
# beside the layout's checks, and each run writes to a folder of its own.
function-top:
	signoff run signoff/xtc_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/xtc_top-function

function-tile:
	signoff run signoff/xtc_tile.toml --only lock,design,bench --out build/signoff/xtc_tile-function

# the release 1.1 change: its patched sources, and its bench on the release
# 1.0 RTL, where it must fail; its mutants run in make signoff
function-eco: eco-source
	python3 -m unittest discover -s $(ECO_SOURCE)/model
	signoff run signoff/xtc_top_eco.toml --only lock,design,bench,coverage --out build/signoff/xtc_top_eco-function

# longest first, so that the two slots end together
CI_TARGETS := function-top tile-views top-early function-eco bench-full-fault bench-full eco-bench-unpatched \
	function-tile model-test $(CI_TARGETS) top-check-floorplan top-check-sources eco-check-sources

# every level from its sources to GDS, then the sign-off command and the
# project's own checks; the tile first, because the top's level check reads
# the tile's report. Release 1.0 is signed off as before, then its routed top
# takes the release 1.1 ECO, which is signed off in turn and gives the
# hand-off views.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: tile-views top-final
	signoff run signoff/xtc_tile.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory check-fanout check-vt scan-shift-tile scan-shift-top top-clock-check top-flat-timing top-stage-slack top-hier-flat top-check-floorplan top-check-sources bench-full bench-full-fault
	signoff run signoff/xtc_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-final eco-bench eco-bench-unpatched
	signoff run signoff/xtc_top_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-checks eco-handoff
