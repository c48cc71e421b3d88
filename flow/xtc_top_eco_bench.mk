# The patched bench runs on the patched RTL of the copy in build/eco/src,
# and on the release 1.0 RTL of the checkout, where it must fail.
ECO_BENCH_BUILD := build/bench_eco
ECO_DESIGN_JSON = python3 -c 'import json; design = json.load(open("$(ECO_SOURCE)/design.json")); print(" ".join($(1)))'
ECO_BENCH_DESIGN = $(shell $(call ECO_DESIGN_JSON,design["files"]))
ECO_BENCH_FILES = $(shell $(call ECO_DESIGN_JSON,design["bench"]["files"]))
ECO_BENCH_RUNS = $(shell $(call ECO_DESIGN_JSON,design["bench"]["plusargs"]))
ECO_BENCH = $(MAKE) --no-print-directory BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-bench eco-bench-unpatched

# The fast set and the full regression share one build. The copy's
# design.json names its files from the project root, while the full
# regression runs inside the copy, so its sources are given relative to it.
eco-bench: $(ECO_SOURCE_STAMP)
	$(ECO_BENCH) bench BENCH_BUILD=$(ECO_BENCH_BUILD)/patched BENCH_DESIGN="$(ECO_BENCH_DESIGN)"
	$(MAKE) --no-print-directory bench-full BENCH_ROOT=$(ECO_SOURCE) BENCH_FULL_BUILD=$(ECO_BENCH_BUILD)/patched \
	  BENCH_FULL_SOURCES="$(patsubst $(ECO_SOURCE)/%,%,$(ECO_BENCH_DESIGN) $(ECO_BENCH_FILES))"

# passes only when the bench builds and at least one run fails
eco-bench-unpatched: $(ECO_SOURCE_STAMP)
	$(ECO_BENCH) $(ECO_BENCH_BUILD)/unpatched/verilator/xtc_tb BENCH_BUILD=$(ECO_BENCH_BUILD)/unpatched
	@if $(ECO_BENCH) bench BENCH_BUILD=$(ECO_BENCH_BUILD)/unpatched; then \
	  echo "every run of the patched bench passes on the release 1.0 RTL"; exit 1; \
	fi
	@for log in $(ECO_BENCH_BUILD)/unpatched/run.*.log; do \
	  grep -m 1 'BENCH FAIL' $$log | sed "s|^|$$(basename $$log .log): |"; \
	done
