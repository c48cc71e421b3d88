POWER_CAUSES_BUILD := build/power_causes
POWER_CAUSES_THREADS := 3
POWER_CAUSES_LEVEL ?= top
POWER_CAUSES_RESULTS ?= $(if $(filter tile,$(POWER_CAUSES_LEVEL)),$(TILE_RESULTS),$(TOP_RESULTS))
POWER_CAUSES_DB ?= $(POWER_CAUSES_RESULTS)/6_final.odb
POWER_CAUSES_SPEF ?= $(POWER_CAUSES_RESULTS)/6_final.spef
POWER_CAUSES_SIGNOFF ?= build/signoff/$(if $(filter tile,$(POWER_CAUSES_LEVEL)),xtc_tile,xtc_top)
POWER_CAUSES_WORK = $(POWER_CAUSES_BUILD)/$(POWER_CAUSES_LEVEL)

# Buffer trees, hold endpoints and clock nets of one routed level, then their
# power from the sign-off instance table and activity of the same layout.
.PHONY: power-causes
power-causes:
	rm -rf $(POWER_CAUSES_WORK)
	mkdir -p $(POWER_CAUSES_WORK)
	CORNERS="slow fast" ASAP7_USE_VT="$(if $(filter tile,$(POWER_CAUSES_LEVEL)),$(TILE_FLAVOURS),$(TOP_FLAVOURS))" \
	  $(if $(filter tile,$(POWER_CAUSES_LEVEL)),,TILE_VIEWS=$(TILE_VIEWS)) \
	  DB=$(POWER_CAUSES_DB) SPEF=$(POWER_CAUSES_SPEF) \
	  SDC=constraints/xtc_$(if $(filter tile,$(POWER_CAUSES_LEVEL)),tile,top)_func.sdc OUT=$(POWER_CAUSES_WORK) \
	  $(ROUTER) -threads $(POWER_CAUSES_THREADS) -exit -no_init scripts/power_causes.tcl \
	  > $(POWER_CAUSES_WORK)/trace.log 2>&1 \
	  || { tail -20 $(POWER_CAUSES_WORK)/trace.log; exit 1; }
	grep -q "power causes written" $(POWER_CAUSES_WORK)/trace.log
	python3 scripts/power_causes.py --level $(POWER_CAUSES_LEVEL) --work $(POWER_CAUSES_WORK) \
	  --signoff $(POWER_CAUSES_SIGNOFF) --out $(POWER_CAUSES_BUILD)/$(POWER_CAUSES_LEVEL).txt
