# First-pass test: one-iteration windows whose groups hold data beside one or
# three pilots, run through the rate test's bench on the four-lane grade and
# on its second stepping, each against its own model's outputs

FIRST_PASS_DIR = build/first_pass
FIRST_PASS_SCRIPT = tests/first_pass/make_first_pass.py
FIRST_PASS_SOURCES = tests/rate/prase_che_rate_bench.svh tests/rate/prase_che_l4_rate_tb.sv

.PHONY: first-pass-check first-pass-check-first first-pass-check-second

# $(call first_pass_case,model folder,stepping)
define first_pass_case
	$(PYTHON) $(FIRST_PASS_SCRIPT) $(1) $(FIRST_PASS_DIR)/$(2) > $(FIRST_PASS_DIR)/$(2).case.log
	touch $@
endef

# $(call first_pass_build,RTL include folder,RTL files)
define first_pass_build
	mkdir -p $(@D)
	$(VERILATOR) $(filter-out -Itb -Irtl,$(BENCH_FLAGS)) -Itb -I$(1) -Itests/rate $(2) $(BENCH_MODELS) \
	  tests/rate/prase_che_l4_rate_tb.sv --top-module prase_che_l4_rate_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
endef

# $(call first_pass_run,binary,stepping): passes only on BENCH PASS
define first_pass_run
	@log=$(FIRST_PASS_DIR)/$(2)/run.log; \
	$(1) +cases=$(FIRST_PASS_DIR)/$(2)/first_pass/ +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -E 'fault|mismatch|differences' $$log | sed 's/^/  /'; \
	last=$$(grep -v '^- ' $$log | tail -n 1); echo "first-pass test, stepping $(2): $$last"; \
	[ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log
endef

$(FIRST_PASS_DIR)/first/.case: $(FIRST_PASS_SCRIPT) $(wildcard model/*.py)
	mkdir -p $(@D)
	$(call first_pass_case,model,first)

$(FIRST_PASS_DIR)/second/.case: $(FIRST_PASS_SCRIPT) $(STEPPING_MODEL)
	mkdir -p $(@D)
	$(call first_pass_case,$(STEPPING_DIR)/model,second)

$(FIRST_PASS_DIR)/first/prase_che_l4_rate_tb: $(FIRST_PASS_SOURCES) $(BENCH_L4_RTL) $(BENCH_HEADERS) $(BENCH_MODELS)
	$(call first_pass_build,rtl,$(BENCH_L4_RTL))

$(FIRST_PASS_DIR)/second/prase_che_l4_rate_tb: $(FIRST_PASS_SOURCES) $(STEPPING_RTL) $(BENCH_MODELS)
	$(call first_pass_build,$(STEPPING_DIR)/rtl,$(STEPPING_RTL_FILES))

first-pass-check-first: $(FIRST_PASS_DIR)/first/prase_che_l4_rate_tb $(FIRST_PASS_DIR)/first/.case
	$(call first_pass_run,$<,first)

first-pass-check-second: $(FIRST_PASS_DIR)/second/prase_che_l4_rate_tb $(FIRST_PASS_DIR)/second/.case
	$(call first_pass_run,$<,second)

first-pass-check: first-pass-check-first first-pass-check-second
