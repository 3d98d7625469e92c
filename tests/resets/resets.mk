# Reset checks at the AHB port: a drop after a fabric reset, and DESC writes
# around the core's reset, on the two-lane block, the four-lane grade, its
# second stepping and the six-lane grade

RESET_DIR = build/resets
RESET_BODY = tests/resets/prase_che_reset_bench.svh
RESET_FLAGS = $(STEPPING_FLAGS) -Itests/resets

RESET_TWO = $(RESET_DIR)/two/prase_che_reset_tb
RESET_L4 = $(RESET_DIR)/l4/prase_che_l4_reset_tb
RESET_L4_SECOND = $(RESET_DIR)/l4_second/prase_che_l4_reset_tb
RESET_L6 = $(RESET_DIR)/l6/prase_che_l6_reset_tb
RESET_BENCHES = $(RESET_TWO) $(RESET_L4) $(RESET_L4_SECOND) $(RESET_L6)

.PHONY: reset-faults reset-benches

# $(call reset_build,top module,include folders,sources)
define reset_build
	mkdir -p $(@D)
	$(VERILATOR) $(RESET_FLAGS) $(2) $(3) $(BENCH_MODELS) --top-module $(1) \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
endef

$(RESET_TWO): tests/resets/prase_che_reset_tb.sv $(RESET_BODY) $(BENCH_RTL) $(BENCH_HEADERS) $(BENCH_MODELS)
	$(call reset_build,prase_che_reset_tb,-Irtl,$(BENCH_RTL) $<)

$(RESET_L4): tests/resets/prase_che_l4_reset_tb.sv $(RESET_BODY) $(BENCH_L4_RTL) $(BENCH_HEADERS) $(BENCH_MODELS)
	$(call reset_build,prase_che_l4_reset_tb,-Irtl,$(BENCH_L4_RTL) $<)

$(RESET_L4_SECOND): tests/resets/prase_che_l4_reset_tb.sv $(RESET_BODY) $(STEPPING_RTL) $(BENCH_MODELS)
	$(call reset_build,prase_che_l4_reset_tb,-I$(STEPPING_DIR)/rtl,$(STEPPING_RTL_FILES) $<)

$(RESET_L6): tests/resets/prase_che_l6_reset_tb.sv $(RESET_BODY) $(STEPPING_RTL) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call reset_build,prase_che_l6_reset_tb,-I$(STEPPING_DIR)/rtl,$(BENCH_L6_RTL) $<)

reset-benches: $(RESET_BENCHES)

# Every level runs every check at each hclk phase. A run fails on a CHECK
# line that is not a PASS, on a missing check, or on any last line but
# BENCH PASS.
RESET_CHECK_COUNT = 24
RESET_PHASES = 0.7 3.1 6.9 11.7 15.3 18.8

reset-faults: $(RESET_BENCHES)
	@status=0; \
	for bench in $(RESET_BENCHES); do \
	  for phase in $(RESET_PHASES); do \
	    level=$$(basename $$(dirname $$bench)); log=$(RESET_DIR)/$$level,phase=$$phase.log; \
	    start=$$(date +%s%N); \
	    $$bench +period_ns=$(BENCH_PERIOD) +hclk_phase_ns=$$phase > $$log 2>&1; \
	    took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    checks=$$(grep -c '^CHECK ' $$log); \
	    passed=$$(grep -c '^CHECK .*: PASS$$' $$log); \
	    printf '%-10s phase %-5s %6d ms  %2d of %d checks passed  %s\n' "$$level" "$$phase" "$$took" "$$passed" \
	      "$(RESET_CHECK_COUNT)" "$$last"; \
	    grep -E '^CHECK .*: FAIL$$|mismatch' $$log | head -n 40 | sed 's/^/  /'; \
	    if [ "$$checks" -ne $(RESET_CHECK_COUNT) ] || [ "$$passed" -ne $(RESET_CHECK_COUNT) ] \
	       || grep -q '^BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	  done; \
	done; exit $$status
