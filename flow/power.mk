# power of a sign-off run by class, unit and region, from the run as it stands
# POWER_RUN names the run in the text (make power-tables POWER_RUN=base-so-1).
# The folders can point at an experiment's sign-off run and layout.
POWER_RUN ?=
POWER_TILE_SIGNOFF ?= build/signoff/xtc_tile$(OUTLINE_SUFFIX)
POWER_TOP_SIGNOFF ?= build/signoff/xtc_top$(OUTLINE_SUFFIX)
POWER_TILE_LAYOUT ?= $(TILE_BUILD)
POWER_TOP_LAYOUT ?= $(TOP_BUILD)
POWER_TILE_NETLIST ?= $(POWER_TILE_LAYOUT)/orfs/results/asap7/xtc_tile/base/6_final.v
POWER_TOP_NETLIST ?= $(POWER_TOP_LAYOUT)/orfs/results/asap7/xtc_top/base/6_final.v
POWER_TILE_DOC ?= doc/power_tile$(OUTLINE_SUFFIX).rst
POWER_TOP_DOC ?= doc/power_top$(OUTLINE_SUFFIX).rst

.PHONY: power-tables power-table-tile power-table-top
power-tables: power-table-tile power-table-top

power-table-tile:
	python3 scripts/power_table.py --level tile --run "$(POWER_RUN)" \
	  --instances $(POWER_TILE_SIGNOFF)/power/instances.tsv --report $(POWER_TILE_SIGNOFF)/report.json \
	  --netlist $(POWER_TILE_NETLIST) --out $(POWER_TILE_DOC)

# the top counts each tile at the figure of the tile's own run
power-table-top:
	python3 scripts/power_table.py --level top --run "$(POWER_RUN)" \
	  --instances $(POWER_TOP_SIGNOFF)/power/instances.tsv --report $(POWER_TOP_SIGNOFF)/report.json \
	  --tile-report $(POWER_TILE_SIGNOFF)/report.json --netlist $(POWER_TOP_NETLIST) \
	  --def $(POWER_TOP_LAYOUT)/final.def --floorplan $(POWER_TOP_LAYOUT)/floorplan/floorplan.json \
	  --out $(POWER_TOP_DOC)

# The router's power estimate of a routed level, or of a placed one with
# POWER_STAGE=place, on the workload's port activity. It judges a measure
# before sign-off; the sign-off command's power check is the figure of record.
POWER_STAGE ?= final
POWER_ESTIMATE = $(if $(filter place,$(POWER_STAGE)),DB=$(1)/3_place.odb SPEF=,DB=$(1)/6_final.odb SPEF=$(1)/6_final.spef)

.PHONY: power-estimate-tile power-estimate-top
power-estimate-tile: $(POWER_VCD_TILE)
	$(call POWER_ESTIMATE,$(TILE_RESULTS)) SDC=constraints/xtc_tile_func.sdc ASAP7_USE_VT="$(TILE_FLAVOURS)" \
	  POWER_VCD=$(POWER_VCD_TILE) $(ROUTER) -threads 2 -exit -no_init $(POWER_ESTIMATE_SCRIPT) \
	  > $(TILE_BUILD)/power_estimate_$(POWER_STAGE).log 2>&1 || { tail -5 $(TILE_BUILD)/power_estimate_$(POWER_STAGE).log; exit 1; }
	grep -A9 '^Group' $(TILE_BUILD)/power_estimate_$(POWER_STAGE).log

power-estimate-top: $(POWER_VCD_TOP)
	$(call POWER_ESTIMATE,$(TOP_RESULTS)) SDC=constraints/xtc_top_func.sdc ASAP7_USE_VT="$(TOP_FLAVOURS)" \
	  BLOCK_LIB=$(TILE_VIEWS)/xtc_tile_typical.lib POWER_VCD=$(POWER_VCD_TOP) \
	  $(ROUTER) -threads 2 -exit -no_init $(POWER_ESTIMATE_SCRIPT) \
	  > $(TOP_BUILD)/power_estimate_$(POWER_STAGE).log 2>&1 || { tail -5 $(TOP_BUILD)/power_estimate_$(POWER_STAGE).log; exit 1; }
	grep -A9 '^Group' $(TOP_BUILD)/power_estimate_$(POWER_STAGE).log
