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

$(BENCH_BUILD)/verilator/xtc_tb: $(BENCH_DESIGN) $(BENCH_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	  --top-module xtc_tb --Mdir $(BENCH_BUILD)/verilator -o xtc_tb \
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
