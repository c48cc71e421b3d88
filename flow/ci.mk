# checks that every landing runs, besides the tile's flow through placement
.PHONY: model-test function-top function-tile

model-test:
	python3 -m unittest discover -s model

function-top:
	signoff run signoff/xtc_top.toml --only lock,design,bench

function-tile:
	signoff run signoff/xtc_tile.toml --only lock,design,bench

CI_TARGETS := model-test function-top function-tile $(CI_TARGETS) top-early top-check-floorplan
