BENCH_BUILD := build/bench
BENCH_JOBS := 4
BENCH_PERIOD_NS := 1.0
BENCH_DESIGN := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# a run passes when it closes on BENCH PASS and printed no failure
define bench_verdict
grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1)
endef

BENCH_VERILATE := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module xtc_tb -o xtc_tb

$(BENCH_BUILD)/verilator/xtc_tb: $(BENCH_DESIGN) $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATE) --Mdir $(BENCH_BUILD)/verilator \
	  $(BENCH_CELLS) $(BENCH_DESIGN) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1

.PHONY: bench bench-sim xcheck
bench: $(BENCH_BUILD)/verilator/xtc_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/run.$${run#+test=}.log; \
	  $< $$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass $$run"; else echo "FAIL $$run, see $$log"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

$(BENCH_BUILD)/files.f: design.json
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_DESIGN) $(BENCH_FILES) > $@

bench-sim: $(BENCH_BUILD)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/sim.$${run#+test=}.log; \
	  $(call SIM_RUN,$<,xtc_tb,$(BENCH_CELLS),$$run +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass $$run"; else echo "FAIL $$run, see $$log"; failed="$$failed $$run"; fi; \
	done; \
	test -z "$$failed"

# four states from power-up: every output must be known once its reset has acted
xcheck: $(BENCH_BUILD)/files.f
	$(call SIM_RUN,$<,xtc_tb,$(BENCH_CELLS),+test=core_reset +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_BUILD)/xcheck.log 2>&1; \
	$(call bench_verdict,$(BENCH_BUILD)/xcheck.log)

# The full regression repeats the twelve runs with +full=1. BENCH_ROOT can
# name a patched copy of the sources with a design.json of its own, and
# such a copy needs its own BENCH_FULL_BUILD. The runs take the simulator
# seed of the sign-off command's bench, so their figures compare with it.
BENCH_ROOT := .
BENCH_FULL_BUILD := build/bench_full
BENCH_FULL_LOGS = $(BENCH_FULL_BUILD)/runs
BENCH_FULL_ARGS := +full=1
BENCH_FULL_SEED := +verilator+seed+1
# The port-activity writer is built in as well, so that the full
# regression's bench also writes the router's VCD files; it writes
# nothing without its plusargs.
BENCH_FULL_SOURCES = $(shell cd $(BENCH_ROOT) 2>/dev/null && \
  python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tests/power/xtc_power_vcd.sv
BENCH_FULL_RUNS = $(shell cd $(BENCH_ROOT) 2>/dev/null && \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')

$(BENCH_FULL_BUILD)/verilator/xtc_tb: $(addprefix $(BENCH_ROOT)/,$(BENCH_FULL_SOURCES))
	mkdir -p $(BENCH_FULL_BUILD)
	$(BENCH_VERILATE) --Mdir $(BENCH_FULL_BUILD)/verilator \
	  $(BENCH_CELLS) $^ > $(BENCH_FULL_BUILD)/verilator.log 2>&1

.PHONY: bench-full bench-full-fault
bench-full: $(BENCH_FULL_BUILD)/verilator/xtc_tb
	@test -n "$(BENCH_FULL_RUNS)" || { echo "no runs in $(BENCH_ROOT)/design.json"; exit 1; }
	@mkdir -p $(BENCH_FULL_LOGS); failed=""; start=$$(date +%s); \
	for run in $(BENCH_FULL_RUNS); do \
	  log=$(abspath $(BENCH_FULL_LOGS))/run.$${run#+test=}.log; \
	  (cd $(BENCH_ROOT) && $(abspath $<) $(BENCH_FULL_SEED) $$run $(BENCH_FULL_ARGS) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass $$run"; else echo "FAIL $$run, see $$log"; failed="$$failed $$run"; fi; \
	done; \
	echo "runs took $$(( $$(date +%s) - start )) s"; \
	awk '/^core cycles/ { core += $$3; hclk += $$6 } END { if (core) printf "core cycles %d, hclk cycles %d\n", core, hclk }' \
	  $(foreach plusargs,$(BENCH_FULL_RUNS),$(BENCH_FULL_LOGS)/run.$(patsubst +test=%,%,$(plusargs)).log); \
	test -z "$$failed"

# A stray write of bits 3 to 0 into a coefficient at 0, patched into a copy
# of the bench, must pass the fast set and fail the full read-back.
BENCH_FAULT := tests/faults/stray_low_bits.patch
BENCH_FAULT_BUILD := $(BENCH_FULL_BUILD)/fault
# the patch acts only inside this run, so the other runs cannot see it
BENCH_FAULT_RUN := +test=fabric_reset

bench-full-fault:
	rm -rf $(BENCH_FAULT_BUILD)/src
	mkdir -p $(BENCH_FAULT_BUILD)/src
	cp -r design.json rtl tb tests $(BENCH_FAULT_BUILD)/src/
	patch -s -d $(BENCH_FAULT_BUILD)/src -p1 < $(BENCH_FAULT)
	$(MAKE) --no-print-directory bench-full BENCH_ROOT=$(BENCH_FAULT_BUILD)/src BENCH_FULL_BUILD=$(BENCH_FAULT_BUILD) \
	  BENCH_FULL_LOGS=$(BENCH_FAULT_BUILD)/fast BENCH_FULL_ARGS= BENCH_FULL_RUNS=$(BENCH_FAULT_RUN)
	! $(MAKE) --no-print-directory bench-full BENCH_ROOT=$(BENCH_FAULT_BUILD)/src BENCH_FULL_BUILD=$(BENCH_FAULT_BUILD) \
	  BENCH_FULL_LOGS=$(BENCH_FAULT_BUILD)/full BENCH_FULL_RUNS=$(BENCH_FAULT_RUN)
	grep '^BENCH PASS$$' $(BENCH_FAULT_BUILD)/fast/run.fabric_reset.log
	grep 'read-back: target .* reads 000[1-9a-f], expected 0000' $(BENCH_FAULT_BUILD)/full/run.fabric_reset.log

# Port activity of the measured tile and of the top on the workload run, as
# VCD files that the router prices power with. A first run gives the
# workload's window, 2,000 core cycles, which the second one writes.
POWER_VCD_BUILD := build/power_vcd
POWER_VCD_TILE := $(POWER_VCD_BUILD)/xtc_tile_ports.vcd
POWER_VCD_TOP := $(POWER_VCD_BUILD)/xtc_top_ports.vcd
POWER_VCD_PATH := $(shell python3 -c 'import json; print("xtc_tb." + json.load(open("designs/xtc_tile.json"))["bench"]["instance"])')
POWER_VCD_BENCH := $(BENCH_FULL_BUILD)/verilator/xtc_tb
POWER_VCD_RUN = $< +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD_NS)

$(POWER_VCD_TILE) $(POWER_VCD_TOP) &: $(POWER_VCD_BENCH)
	mkdir -p $(POWER_VCD_BUILD)
	$(POWER_VCD_RUN) > $(POWER_VCD_BUILD)/window.log 2>&1
	$(call bench_verdict,$(POWER_VCD_BUILD)/window.log)
	from=$$(awk '/^FIGURE workload_start_ns/ { print $$3 }' $(POWER_VCD_BUILD)/window.log); \
	to=$$(awk '/^FIGURE workload_end_ns/ { print $$3 }' $(POWER_VCD_BUILD)/window.log); \
	test -n "$$from" && test -n "$$to" || { echo "no workload window in $(POWER_VCD_BUILD)/window.log"; exit 1; }; \
	$(POWER_VCD_RUN) +power_vcd_from_ns=$$from +power_vcd_to_ns=$$to \
	  +power_vcd_tile=$(POWER_VCD_TILE) '+power_vcd_tile_path=$(POWER_VCD_PATH)' +power_vcd_top=$(POWER_VCD_TOP) \
	  > $(POWER_VCD_BUILD)/run.log 2>&1; \
	$(call bench_verdict,$(POWER_VCD_BUILD)/run.log) || exit 1; \
	for vcd in $(POWER_VCD_TILE) $(POWER_VCD_TOP); do \
	  awk -v from=$$from -v to=$$to '/^#/ { t = substr($$0, 2) / 1000; if (!n++) first = t; last = t } \
	    END { exit !(n > to - from && first < from + 1 && last > to - 1) }' $$vcd \
	    || { echo "$$vcd misses the window"; exit 1; }; \
	done

.PHONY: power-vcd
power-vcd: $(POWER_VCD_TILE) $(POWER_VCD_TOP)
