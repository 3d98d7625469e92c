# Second stepping of the four-lane grade: patched copies of the RTL, model and
# bench, the stepping's cases, and its benches

stepping_default_goal := $(.DEFAULT_GOAL)

STEPPING_DIR = build/prase_che_l4_eco
STEPPING_DESIGN = designs/prase_che_l4_eco.json
STEPPING_RTL_PATCH = eco/prase_che_l4_eco_rtl.patch
STEPPING_MODEL_PATCH = eco/prase_che_l4_eco_model.patch
STEPPING_BENCH_PATCH = eco/prase_che_l4_eco_bench.patch

STEPPING_RTL = $(STEPPING_DIR)/rtl/.patched
STEPPING_MODEL = $(STEPPING_DIR)/model/.patched
STEPPING_TB = $(STEPPING_DIR)/tb/.patched
STEPPING_CASES = $(STEPPING_DIR)/cases/.generated
STEPPING_RTL_FILES = $(addprefix $(STEPPING_DIR)/,$(BENCH_L4_RTL))
STEPPING_CASE_NAMES = sustained narrow short markers nopilot saturation rate_bound

# Verilator as tb/bench.mk runs it, with the include folders given per build
STEPPING_FLAGS = $(filter-out -Itb -Irtl,$(BENCH_FLAGS))

.PHONY: stepping-sources stepping-inputs stepping-cases stepping-cases-diff stepping-cases-diff-cases \
  bench-l4-eco bench-l4-eco-locked stepping-bench stepping-bench-cases

# Applies a patch in the stepping's build folder. A hunk that needs fuzz or
# an offset fails as well, since the patch must fit the frozen sources
# exactly.
# $(call stepping_apply,patch,log)
define stepping_apply
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(STEPPING_DIR) -i $(abspath $(1)) > $(2) 2>&1 \
	  || { cat $(2); echo "$(1) does not apply"; exit 1; }
	! grep -E 'offset|fuzz|Reversed' $(2) || { echo "$(1) applies only with an offset or fuzz"; exit 1; }
endef

$(STEPPING_RTL): $(STEPPING_RTL_PATCH) $(wildcard rtl/*.sv rtl/*.svh)
	rm -rf $(STEPPING_DIR)/rtl
	mkdir -p $(STEPPING_DIR)/rtl
	cp -p rtl/*.sv rtl/*.svh $(STEPPING_DIR)/rtl/
	$(call stepping_apply,$(STEPPING_RTL_PATCH),$(STEPPING_DIR)/rtl/patch.log)
	touch $@

$(STEPPING_MODEL): $(STEPPING_MODEL_PATCH) $(wildcard model/*.py)
	rm -rf $(STEPPING_DIR)/model
	mkdir -p $(STEPPING_DIR)/model
	cp -p model/*.py $(STEPPING_DIR)/model/
	$(call stepping_apply,$(STEPPING_MODEL_PATCH),$(STEPPING_DIR)/model/patch.log)
	touch $@

# the locked bench with its case folder and the REVISION register changed
$(STEPPING_TB): $(STEPPING_BENCH_PATCH) tb/prase_che_l4_tb.sv $(BENCH_BODY)
	mkdir -p $(STEPPING_DIR)/tb
	rm -f $(STEPPING_DIR)/tb/prase_che_l4_tb.sv $(addprefix $(STEPPING_DIR)/,$(BENCH_BODY))
	cp -p tb/prase_che_l4_tb.sv $(BENCH_BODY) $(STEPPING_DIR)/tb/
	$(call stepping_apply,$(STEPPING_BENCH_PATCH),$(STEPPING_DIR)/tb/patch.log)
	touch $@

stepping-sources: $(STEPPING_RTL) $(STEPPING_MODEL) $(STEPPING_TB)

# everything that the sign-off command's function checks read
stepping-inputs: stepping-sources $(STEPPING_CASES)

# cases
# The patched model tests itself, then writes the six cases.
$(STEPPING_CASES): $(STEPPING_MODEL)
	$(PYTHON) $(STEPPING_DIR)/model/test_model.py
	rm -rf $(STEPPING_DIR)/cases
	mkdir -p $(STEPPING_DIR)/cases
	$(PYTHON) $(STEPPING_DIR)/model/make_cases.py --out $(STEPPING_DIR)/cases $(STEPPING_CASE_NAMES) \
	  > $(STEPPING_DIR)/model/make_cases.log
	grep -h '^[a-z_]*: ' $(STEPPING_DIR)/model/make_cases.log
	touch $@

stepping-cases: $(STEPPING_CASES)

stepping-cases-diff: $(STEPPING_CASES) eco/compare_cases.py
	$(PYTHON) eco/compare_cases.py tests/cases $(STEPPING_DIR)/cases

# Each patch spoils a copy of the stepping's cases in one way, and the
# comparison must refuse every copy.
STEPPING_BAD_DIR = $(STEPPING_DIR)/cases_bad

stepping-cases-diff-cases: $(STEPPING_CASES) eco/compare_cases.py $(wildcard tests/cases/stepping/*.patch)
	@status=0; for bad in tests/cases/stepping/*.patch; do \
	  name=$$(basename $$bad .patch); scratch=$(STEPPING_BAD_DIR)/$$name; \
	  rm -rf $$scratch; mkdir -p $$scratch; \
	  for case in $(STEPPING_CASE_NAMES); do cp -r $(STEPPING_DIR)/cases/$$case $$scratch/; done; \
	  if ! patch -s -p1 --fuzz=0 -d $$scratch < $$bad; then \
	    echo "$$name: patch does not apply"; status=1; continue; fi; \
	  $(PYTHON) eco/compare_cases.py tests/cases $$scratch > $$scratch/compare.log 2>&1; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q '^CASES DIFFER ELSEWHERE' $$scratch/compare.log; then \
	    echo "$$name: refused as expected"; grep -m 3 '^  ' $$scratch/compare.log; \
	  else echo "$$name: NOT refused (exit $$result), log $$scratch/compare.log"; status=1; fi; \
	done; exit $$status

# The patched bench on the patched RTL, under the design file's top, which
# adds the runs of tests/bench. The patched body is the only one on the
# include path.
STEPPING_BENCH = $(STEPPING_DIR)/tb/bench/prase_che_l4_full_tb

$(STEPPING_BENCH): $(STEPPING_RTL) $(STEPPING_TB) tests/bench/prase_che_l4_full_tb.sv $(BENCH_MORE_RUNS) $(BENCH_MODELS) \
  $(STEPPING_DESIGN)
	mkdir -p $(@D)
	$(VERILATOR) $(STEPPING_FLAGS) -I$(STEPPING_DIR)/tb -Itests/bench -I$(STEPPING_DIR)/rtl $(STEPPING_RTL_FILES) \
	  $(BENCH_MODELS) tests/bench/prase_che_l4_full_tb.sv --top-module prase_che_l4_full_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

bench-l4-eco: $(STEPPING_BENCH) $(STEPPING_CASES)
	$(call bench_runs,$(STEPPING_BENCH),$(STEPPING_DIR)/tb/bench,$(STEPPING_DESIGN))

# The locked bench, unchanged, with the runs of tests/bench, on the patched
# RTL and the stepping's cases. Every run but one must pass. The registers run is a listed miss: it expects the
# first stepping's ERROR at 0x01C, where the second stepping answers
# REVISION, so it must fail with every mismatch line naming 0x01C. Any other
# failure, or a registers run that passes, fails the target.
LOCKED_DIR = $(STEPPING_DIR)/locked_run
LOCKED_CASES ?= ../../cases
LOCKED_BENCH = $(LOCKED_DIR)/prase_che_l4_full_tb

$(LOCKED_BENCH): $(STEPPING_RTL) tests/bench/prase_che_l4_full_tb.sv $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(STEPPING_FLAGS) -Itb -Itests/bench -I$(STEPPING_DIR)/rtl $(STEPPING_RTL_FILES) $(BENCH_MODELS) \
	  tests/bench/prase_che_l4_full_tb.sv --top-module prase_che_l4_full_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

bench-l4-eco-locked: $(LOCKED_BENCH) $(STEPPING_CASES)
	mkdir -p $(LOCKED_DIR)/tests $(LOCKED_DIR)/logs
	ln -sfn $(LOCKED_CASES) $(LOCKED_DIR)/tests/cases
	@status=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(LOCKED_DIR)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  env -C $(LOCKED_DIR) ./prase_che_l4_full_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-28s %6d ms  %s\n' "$$name" "$$took" "$$last"; \
	  passed=1; \
	  if grep -q '^BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then passed=0; fi; \
	  if [ "$$name" != "test=registers" ]; then \
	    [ $$passed -eq 1 ] || status=1; continue; fi; \
	  lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	  named=$$(grep -E '^[0-9.]+ ns: mismatch: ' $$log | grep -ci '[^0-9a-f]01c[^0-9a-f]'); \
	  counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	  if [ $$passed -eq 0 ] && [ $$lines -gt 0 ] && [ "$$named" = "$$lines" ] && [ "$$counted" = "$$lines" ]; then \
	    echo "  listed miss: $$lines mismatches, all at 0x01C"; grep -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^/  /'; \
	  else \
	    echo "  registers: not the expected miss ($$lines mismatch lines, $$named at 0x01C, $${counted:-no} counted)"; \
	    status=1; fi; \
	done < <($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(STEPPING_DESIGN)); \
	printf '%-28s %6d ms\n' "all runs" "$$total"; \
	exit $$status

# the stepping's own bench, on the patched RTL and on the grade's RTL
STEPPING_OWN_BENCH = tests/stepping/prase_che_l4_stepping_tb.sv
STEPPING_OWN_DIR = $(STEPPING_DIR)/tb/stepping
STEPPING_SECOND = $(STEPPING_OWN_DIR)/second/prase_che_l4_stepping_tb
STEPPING_FIRST = $(STEPPING_OWN_DIR)/first/prase_che_l4_stepping_tb

$(STEPPING_SECOND): $(STEPPING_OWN_BENCH) $(STEPPING_RTL) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(STEPPING_FLAGS) -I$(STEPPING_DIR)/rtl $(STEPPING_RTL_FILES) $(BENCH_MODELS) $< \
	  --top-module prase_che_l4_stepping_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

$(STEPPING_FIRST): $(STEPPING_OWN_BENCH) $(BENCH_L4_RTL) $(BENCH_HEADERS) $(BENCH_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(STEPPING_FLAGS) -Irtl $(BENCH_L4_RTL) $(BENCH_MODELS) $< \
	  --top-module prase_che_l4_stepping_tb \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# $(call stepping_run,binary,stepping,log): the exit status says whether the run passed
define stepping_run
	$(1) +stepping=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; \
	  last=$$(grep -v '^- ' $(3) | tail -n 1); \
	  ! grep -q '^BENCH FAIL' $(3) && [ "$$last" = "BENCH PASS" ]
endef

stepping-bench: $(STEPPING_SECOND) $(STEPPING_FIRST)
	@status=0; \
	for run in "second 2 $(STEPPING_SECOND)" "first 1 $(STEPPING_FIRST)"; do \
	  set -- $$run; log=$(STEPPING_OWN_DIR)/$$1.log; \
	  if $(call stepping_run,$$3,$$2,$$log); then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%-7s RTL, stepping %s expected: %s\n' "$$1" "$$2" "$$result"; \
	  grep -E '^(drop|pilot|stepping) |mismatch|^BENCH' $$log | sed 's/^/  /'; \
	done; exit $$status

# Each stepping's RTL under the other stepping's expectations must fail, on
# each of the three changes: 0x01C, the pilot pairs and the drop count.
stepping-bench-cases: $(STEPPING_SECOND) $(STEPPING_FIRST)
	@status=0; \
	for run in "first 2 $(STEPPING_FIRST)" "second 1 $(STEPPING_SECOND)"; do \
	  set -- $$run; log=$(STEPPING_OWN_DIR)/$$1_as_$$2.log; \
	  if $(call stepping_run,$$3,$$2,$$log); then \
	    echo "$$1 RTL, stepping $$2 expected: NOT refused, log $$log"; status=1; continue; fi; \
	  if ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$1 RTL, stepping $$2 expected: ended without a verdict, log $$log"; status=1; continue; fi; \
	  missed=""; \
	  for kind in 'mismatch: .*01c' 'mismatch: row . pilot slot' 'mismatch: drop '; do \
	    grep -q "$$kind" $$log || missed="$$missed '$$kind'"; done; \
	  if [ -z "$$missed" ]; then echo "$$1 RTL, stepping $$2 expected: refused as expected on all three changes"; \
	  else echo "$$1 RTL, stepping $$2 expected: refused, but no mismatch of$$missed"; status=1; fi; \
	  for kind in 'mismatch: .*01c' 'mismatch: row . pilot slot' 'mismatch: drop '; do \
	    grep -m 1 "$$kind" $$log | sed 's/^/  /'; done; \
	done; exit $$status

.DEFAULT_GOAL := $(stepping_default_goal)
