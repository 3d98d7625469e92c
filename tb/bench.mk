# Testbench: Verilator builds and runs, from the top of the repository

VERILATOR ?= verilator
BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD ?= 8.333
BENCH_DESIGN ?= design.json

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               tb/models/sg13g2_slgcp_1.v
BENCH_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_DESIGN))
BENCH_BODY = tb/prase_che_bench.svh tb/prase_che_runs.svh
BENCH_MORE_RUNS = tests/bench/prase_che_more_runs.svh
BENCH_FLAGS = --binary --timing -Wno-fatal -j $(BENCH_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -Itb -Irtl

BENCH_MAIN = $(BENCH_DIR)/main/prase_che_full_tb
BENCH_LANES3 = $(BENCH_DIR)/lanes3/prase_che_lanes3_tb
BENCH_L4 = $(BENCH_DIR)/l4/prase_che_l4_full_tb
BENCH_L4_DESIGN = designs/prase_che_l4.json
BENCH_L4_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_L4_DESIGN))
BENCH_HEADERS = $(wildcard rtl/*.svh)

.PHONY: bench bench-lanes3 bench-l4 bench-build

bench-build: $(BENCH_MAIN)

# the design files' bench tops: the locked body and the runs of tests/bench
$(BENCH_MAIN): tests/bench/prase_che_full_tb.sv $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_HEADERS) \
  $(BENCH_DESIGN)
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -Itests/bench $(BENCH_RTL) $(BENCH_MODELS) $< --top-module prase_che_full_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(BENCH_LANES3): tests/lanes/prase_che_lanes3_tb.sv $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_HEADERS) \
  $(BENCH_DESIGN)
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -Itests/bench $(BENCH_RTL) $(BENCH_MODELS) $< --top-module prase_che_lanes3_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(BENCH_L4): tests/bench/prase_che_l4_full_tb.sv $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_MODELS) $(BENCH_L4_RTL) \
  $(BENCH_HEADERS) $(BENCH_L4_DESIGN)
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -Itests/bench $(BENCH_L4_RTL) $(BENCH_MODELS) $< --top-module prase_che_l4_full_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# Every run of a design file, as sign-off runs them, with its time and last
# line. A run fails on BENCH FAIL or on any last line but BENCH PASS.
# $(call bench_runs,bench,folder[,design file])
define bench_runs
	@status=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(2)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-28s %6d ms  %s\n' "$$name" "$$took" "$$last"; \
	  if grep -q '^BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done < <($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(or $(3),$(BENCH_DESIGN))); \
	printf '%-28s %6d ms\n' "all runs" "$$total"; \
	exit $$status
endef

bench: $(BENCH_MAIN)
	$(call bench_runs,$(BENCH_MAIN),$(BENCH_DIR)/main)

# the same runs on the design built with three lanes
bench-lanes3: $(BENCH_LANES3)
	$(call bench_runs,$(BENCH_LANES3),$(BENCH_DIR)/lanes3)

# the four-lane grade's runs
bench-l4: $(BENCH_L4)
	$(call bench_runs,$(BENCH_L4),$(BENCH_DIR)/l4,$(BENCH_L4_DESIGN))

# Faults that a run of the design's bench must refuse: each
# tests/cases/bench_faults/NAME.patch spoils a copy of the two-lane RTL, and
# the run given for it below must end on BENCH FAIL with mismatches in the
# window results. A patch that no longer applies exactly fails too.
BENCH_FAULT_RUNS = divider_overflow_equal:rate_bound
BENCH_FAULT_DIR = $(BENCH_DIR)/faults

.PHONY: bench-faults

bench-faults: $(BENCH_MODELS) $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_HEADERS) tests/bench/prase_che_full_tb.sv
	@status=0; for pair in $(BENCH_FAULT_RUNS); do \
	  name=$${pair%%:*}; run=$${pair#*:}; scratch=$(BENCH_FAULT_DIR)/$$name; \
	  rm -rf $$scratch; mkdir -p $$scratch; \
	  cp --parents $(BENCH_RTL) $(BENCH_HEADERS) $$scratch/; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $$scratch \
	       -i $(abspath tests/cases/bench_faults)/$$name.patch > $$scratch/patch.log 2>&1 \
	     || grep -qE 'offset|fuzz|Reversed' $$scratch/patch.log; then \
	    cat $$scratch/patch.log; echo "$$name: the patch does not apply exactly"; status=1; continue; fi; \
	  if ! $(VERILATOR) $(filter-out -Irtl,$(BENCH_FLAGS)) -I$$scratch/rtl -Itests/bench \
	       $(addprefix $$scratch/,$(BENCH_RTL)) $(BENCH_MODELS) tests/bench/prase_che_full_tb.sv \
	       --top-module prase_che_full_tb -Mdir $$scratch/obj -o ../prase_che_full_tb > $$scratch/build.log 2>&1; then \
	    grep -m 20 '%Error' $$scratch/build.log; echo "$$name: the bench does not build"; status=1; continue; fi; \
	  log=$$scratch/$$run.log; \
	  $$scratch/prase_che_full_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  results=$$(grep -cE '^[0-9.]+ ns: mismatch: .*(result|rate)' $$log); \
	  grep -E '^[0-9.]+ ns: mismatch: ' $$log | head -n 5 | sed 's/^[0-9.]* ns: /  /'; \
	  if grep -q '^BENCH FAIL' $$log && [ "$$results" -gt 0 ]; then \
	    echo "$$name: run $$run refused it as expected, $$results result mismatch lines"; \
	  else \
	    echo "$$name: run $$run did NOT refuse it, log $$log"; status=1; fi; \
	done; exit $$status
