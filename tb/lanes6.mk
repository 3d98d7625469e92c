# Six-lane grade: its testbenches on the second stepping's patched RTL, and
# the S1 test of full windows of every tone size

lanes6_default_goal := $(.DEFAULT_GOAL)

BENCH_L6_DIR = build/bench_l6
BENCH_L6_DESIGN = designs/prase_che_l6.json
BENCH_L6_RTL = $(if $(wildcard $(BENCH_L6_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BENCH_L6_DESIGN)))
BENCH_L6_RUN_COUNT = 12

# Every six-lane build here adds the pass checker to the design file's
# bench files. Sign-off's own build of the bench leaves it out, since it
# refuses a bench that binds into the design.
BENCH_L6_CHECKS = tb/prase_pass_check.sv
BENCH_L6_TOP = $(if $(wildcard $(BENCH_L6_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_L6_DESIGN)))
BENCH_L6_TB = $(if $(wildcard $(BENCH_L6_DESIGN)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(BENCH_L6_DESIGN))) \
  $(BENCH_L6_CHECKS)

.PHONY: bench-l6 bench-l6-locked bench-l6-first stepping-bench-l6 s1-l6 s1-l6-short s1-l6-case s1-l6-bad s1-l6-bad-case \
  s1-l6-bad-pass s1-l6-bad-lanes s1-l6-bad-gates s1-l6-bad-late s1-l6-bad-power s1-l6-bad-more

# Verilator as tb/bench.mk runs it
# $(call bench_l6_build,top module,include folders,sources)
define bench_l6_build
	mkdir -p $(@D)
	$(VERILATOR) $(STEPPING_FLAGS) $(2) $(3) $(BENCH_MODELS) --top-module $(1) \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
endef

# Every run of the design file's list, run from a folder, with its time and
# last line. A run fails on BENCH FAIL or on any last line but BENCH PASS,
# the list must hold exactly twelve runs, and the sustained run must report six
# lanes. With "locked" the registers run is the listed miss of
# bench-l4-eco-locked: it must fail, with every mismatch at 0x01C, where the
# second stepping answers REVISION.
# $(call bench_l6_runs,binary,folder to run in,log folder[,locked])
define bench_l6_runs
	@mkdir -p $(3); status=0; total=0; count=0; \
	while read -r args; do \
	  count=$$(( count + 1 )); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(abspath $(3))/$$name.log; \
	  start=$$(date +%s%N); \
	  env -C $(2) $(abspath $(1)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + took )); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  printf '%-28s %6d ms  %s\n' "$$name" "$$took" "$$last"; \
	  passed=1; \
	  if grep -q '^BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then passed=0; fi; \
	  if [ "$(4)" != locked ] || [ "$$name" != "test=registers" ]; then \
	    [ $$passed -eq 1 ] || status=1; continue; fi; \
	  lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	  named=$$(grep -E '^[0-9.]+ ns: mismatch: ' $$log | grep -ci '[^0-9a-f]01c[^0-9a-f]'); \
	  counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	  if [ $$passed -eq 0 ] && [ $$lines -gt 0 ] && [ "$$named" = "$$lines" ] && [ "$$counted" = "$$lines" ]; then \
	    echo "  listed miss: $$lines mismatches, all at 0x01C"; grep -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^/  /'; \
	  else \
	    echo "  registers: not the expected miss ($$lines mismatch lines, $$named at 0x01C, $${counted:-no} counted)"; \
	    status=1; fi; \
	done < <($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_L6_DESIGN)); \
	printf '%-28s %6d ms\n' "all runs" "$$total"; \
	if [ $$count -ne $(BENCH_L6_RUN_COUNT) ]; then echo "$$count runs in $(BENCH_L6_DESIGN), $(BENCH_L6_RUN_COUNT) expected"; status=1; fi; \
	sustained=$(abspath $(3))/test=sustained.log; \
	grep -h '^FIGURE' $$sustained 2>/dev/null | sed 's/^/  sustained: /'; \
	grep -qx 'FIGURE lanes 6' $$sustained 2>/dev/null || { echo "the sustained run did not report six lanes"; status=1; }; \
	exit $$status
endef

# The patched bench (the stepping's case folder and REVISION) under the
# six-lane top. The simulator searches the include folders ahead of the top's
# own, so the top in tb/ takes the patched body, as the design file gives it.
BENCH_L6 = $(BENCH_L6_DIR)/patched/prase_che_l6_tb

$(BENCH_L6): $(STEPPING_RTL) $(STEPPING_TB) $(BENCH_L6_TB) $(BENCH_MORE_RUNS) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,$(BENCH_L6_TOP),-I$(STEPPING_DIR)/tb -Itests/bench -I$(STEPPING_DIR)/rtl,$(BENCH_L6_RTL) $(BENCH_L6_TB))

bench-l6: $(BENCH_L6) $(STEPPING_CASES)
	$(call bench_l6_runs,$(BENCH_L6),.,$(BENCH_L6_DIR)/patched)

# The locked bench, unchanged, on the patched RTL and the stepping's cases
BENCH_L6_LOCKED_DIR = $(BENCH_L6_DIR)/locked
BENCH_L6_LOCKED = $(BENCH_L6_LOCKED_DIR)/prase_che_l6_tb

$(BENCH_L6_LOCKED): $(STEPPING_RTL) $(BENCH_L6_TB) $(BENCH_BODY) $(BENCH_MORE_RUNS) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,$(BENCH_L6_TOP),-Itb -Itests/bench -I$(STEPPING_DIR)/rtl,$(BENCH_L6_RTL) $(BENCH_L6_TB))

bench-l6-locked: $(BENCH_L6_LOCKED) $(STEPPING_CASES)
	mkdir -p $(BENCH_L6_LOCKED_DIR)/tests
	ln -sfn $(abspath $(STEPPING_DIR)/cases) $(BENCH_L6_LOCKED_DIR)/tests/cases
	$(call bench_l6_runs,$(BENCH_L6_LOCKED),$(BENCH_L6_LOCKED_DIR),$(BENCH_L6_LOCKED_DIR)/logs,locked)

# The locked bench and the locked cases in tests/cases on the unpatched RTL
# at six lanes (the first stepping's function). Every run must pass, which
# shows that the cases do not depend on the lane count.
BENCH_L6_FIRST = $(BENCH_L6_DIR)/first/prase_che_l6_tb
BENCH_L6_FIRST_RTL = $(patsubst $(STEPPING_DIR)/%,%,$(BENCH_L6_RTL))

$(BENCH_L6_FIRST): $(BENCH_L6_TB) $(BENCH_BODY) $(BENCH_MODELS) $(BENCH_HEADERS) $(BENCH_L6_FIRST_RTL) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,$(BENCH_L6_TOP),-Itb -Itests/bench -Irtl,$(BENCH_L6_FIRST_RTL) $(BENCH_L6_TB))

bench-l6-first: $(BENCH_L6_FIRST)
	$(call bench_l6_runs,$(BENCH_L6_FIRST),.,$(BENCH_L6_DIR)/first)

# The stepping bench on the six-lane top. A wrapper under the four-lane
# grade's module name lets the bench instantiate the six-lane grade as it is.
# The second stepping's expectations must pass, and the first's must be
# refused on each of the three changes.
BENCH_L6_STEPPING_DIR = $(BENCH_L6_DIR)/stepping
BENCH_L6_STEPPING = $(BENCH_L6_STEPPING_DIR)/prase_che_l4_stepping_tb
BENCH_L6_STEPPING_FILES = $(filter-out %/prase_che_l4.sv,$(BENCH_L6_RTL)) tests/lanes6/prase_che_l6_as_l4.sv $(STEPPING_OWN_BENCH) \
  $(BENCH_L6_CHECKS)

$(BENCH_L6_STEPPING): $(STEPPING_OWN_BENCH) tests/lanes6/prase_che_l6_as_l4.sv $(BENCH_L6_CHECKS) $(STEPPING_RTL) $(BENCH_MODELS) \
  $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l4_stepping_tb,-I$(STEPPING_DIR)/rtl,$(BENCH_L6_STEPPING_FILES))

stepping-bench-l6: $(BENCH_L6_STEPPING)
	@status=0; log=$(BENCH_L6_STEPPING_DIR)/second.log; \
	if $(call stepping_run,$(BENCH_L6_STEPPING),2,$$log); then result=PASS; else result=FAIL; status=1; fi; \
	echo "six lanes, stepping 2 expected: $$result"; \
	grep -E '^(drop|pilot|stepping) |mismatch|^BENCH' $$log | sed 's/^/  /'; \
	log=$(BENCH_L6_STEPPING_DIR)/first.log; \
	if $(call stepping_run,$(BENCH_L6_STEPPING),1,$$log); then \
	  echo "six lanes, stepping 1 expected: NOT refused, log $$log"; status=1; \
	elif ! grep -q '^BENCH FAIL' $$log; then \
	  echo "six lanes, stepping 1 expected: ended without a verdict, log $$log"; status=1; \
	else \
	  missed=""; \
	  for kind in 'mismatch: .*01c' 'mismatch: row . pilot slot' 'mismatch: drop '; do \
	    grep -q "$$kind" $$log || missed="$$missed '$$kind'"; done; \
	  if [ -z "$$missed" ]; then echo "six lanes, stepping 1 expected: refused as expected on all three changes"; \
	  else echo "six lanes, stepping 1 expected: refused, but no mismatch of$$missed"; status=1; fi; \
	  for kind in 'mismatch: .*01c' 'mismatch: row . pilot slot' 'mismatch: drop '; do \
	    grep -m 1 "$$kind" $$log | sed 's/^/  /'; done; \
	fi; exit $$status

# S1: two full windows of each tone size back to back, every output against
# the second stepping's model, latency and spacing against the limits
BENCH_S1_CASE = tests/cases/lanes6/s1
BENCH_S1_SOURCES = tests/lanes6/prase_che_l6_s1_tb.sv tests/lanes6/prase_che_s1_bench.svh $(BENCH_L6_CHECKS)
BENCH_S1 = $(BENCH_L6_DIR)/s1/prase_che_l6_s1_tb

$(BENCH_S1): $(STEPPING_RTL) $(BENCH_S1_SOURCES) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(STEPPING_DIR)/rtl,$(BENCH_L6_RTL) tests/lanes6/prase_che_l6_s1_tb.sv \
	  $(BENCH_L6_CHECKS))

# regenerates the committed cases with the stepping's model
s1-l6-case: $(STEPPING_MODEL)
	$(PYTHON) tests/lanes6/make_s1_case.py --model $(STEPPING_DIR)/model --out $(dir $(BENCH_S1_CASE))
	$(PYTHON) tests/lanes6/make_s1_case.py --model $(STEPPING_DIR)/model --out $(dir $(BENCH_S1_CASE)) --short

# $(call bench_s1_run,binary,case folder,log): the exit status says whether the run passed
define bench_s1_run
	$(1) +cases=$(2)/ +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; \
	  last=$$(grep -v '^- ' $(3) | tail -n 1); \
	  ! grep -q '^BENCH FAIL' $(3) && [ "$$last" = "BENCH PASS" ]
endef

s1-l6: $(BENCH_S1) $(STEPPING_MODEL)
	$(PYTHON) $(STEPPING_DIR)/model/prase_model.py $(BENCH_S1_CASE)
	@log=$(BENCH_L6_DIR)/s1/s1.log; \
	if $(call bench_s1_run,$(BENCH_S1),$(BENCH_S1_CASE),$$log); then result=PASS; else result=FAIL; fi; \
	grep -E '^(window|FIGURE|run s1)|mismatch' $$log | sed 's/^/  /'; \
	echo "S1 at six lanes: $$result, log $$log"; [ $$result = PASS ]

# the same testbench on windows with short last groups, each checked against
# the model beat by beat and against the same limits
BENCH_S1_SHORT_CASE = tests/cases/lanes6/s1_short

s1-l6-short: $(BENCH_S1) $(STEPPING_MODEL)
	$(PYTHON) $(STEPPING_DIR)/model/prase_model.py $(BENCH_S1_SHORT_CASE)
	@log=$(BENCH_L6_DIR)/s1/s1_short.log; \
	if $(call bench_s1_run,$(BENCH_S1) +short_windows,$(BENCH_S1_SHORT_CASE),$$log); then result=PASS; else result=FAIL; fi; \
	grep -E '^(window|FIGURE|run s1)|mismatch' $$log | sed 's/^/  /'; \
	echo "S1 short windows at six lanes: $$result, log $$log"; [ $$result = PASS ]

# A copy of the patched RTL in the target's folder with a bad input's patch
# applied to it
# $(call bench_l6_spoil,patch)
define bench_l6_spoil
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -p $(STEPPING_DIR)/rtl/*.sv $(STEPPING_DIR)/rtl/*.svh $(@D)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(dir $(@D)) -i $(abspath $(1)) \
	  > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; echo "$(1) does not apply"; exit 1; }
	! grep -E 'offset|fuzz|Reversed' $(@D)/patch.log || { echo "$(1) applies only with an offset or fuzz"; exit 1; }
	touch $@
endef

# The S1 test must fail on a build that keeps the four-lane group rate, and
# on its latency or spacing checks alone.
BENCH_HALF_RATE_DIR = $(BENCH_L6_DIR)/half_rate
BENCH_HALF_RATE_PATCH = tests/cases/lanes6/half_rate.patch
BENCH_HALF_RATE_RTL = $(BENCH_HALF_RATE_DIR)/rtl/.patched
BENCH_HALF_RATE = $(BENCH_HALF_RATE_DIR)/prase_che_l6_s1_tb
BENCH_HALF_RATE_FILES = $(patsubst $(STEPPING_DIR)/rtl/%,$(BENCH_HALF_RATE_DIR)/rtl/%,$(BENCH_L6_RTL)) tests/lanes6/prase_che_l6_s1_tb.sv \
  $(BENCH_L6_CHECKS)

$(BENCH_HALF_RATE_RTL): $(STEPPING_RTL) $(BENCH_HALF_RATE_PATCH)
	$(call bench_l6_spoil,$(BENCH_HALF_RATE_PATCH))

$(BENCH_HALF_RATE): $(BENCH_HALF_RATE_RTL) $(BENCH_S1_SOURCES) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(BENCH_HALF_RATE_DIR)/rtl,$(BENCH_HALF_RATE_FILES))

s1-l6-bad: $(BENCH_HALF_RATE)
	@log=$(BENCH_HALF_RATE_DIR)/s1.log; \
	if $(call bench_s1_run,$(BENCH_HALF_RATE),$(BENCH_S1_CASE),$$log); then \
	  echo "half rate: S1 NOT refused, log $$log"; exit 1; fi; \
	grep -E '^(window|FIGURE)' $$log | sed 's/^/  /'; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	limits=$$(grep -cE '^[0-9.]+ ns: mismatch: (latency|spacing): ' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	grep -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	if [ $$limits -gt 0 ] && [ "$$limits" = "$$lines" ] && [ "$$counted" = "$$lines" ]; then \
	  echo "half rate: S1 refused as expected, on $$limits latency and spacing checks alone"; \
	else \
	  echo "half rate: not the expected refusal ($$lines mismatch lines, $$limits on limits, $${counted:-no} counted), log $$log"; \
	  exit 1; fi

# The pass checker must refuse a build whose sequencer leaves a pass on the
# empty cycle before its last row, which the S1 case's 6-tone windows have
# in their last E pass. Only the checker may fail the run.
BENCH_EARLY_END_DIR = $(BENCH_L6_DIR)/early_end
BENCH_EARLY_END_PATCH = tests/cases/lanes6/early_pass_end.patch
BENCH_EARLY_END_RTL = $(BENCH_EARLY_END_DIR)/rtl/.patched
BENCH_EARLY_END = $(BENCH_EARLY_END_DIR)/prase_che_l6_s1_tb
BENCH_EARLY_END_FILES = $(patsubst $(STEPPING_DIR)/rtl/%,$(BENCH_EARLY_END_DIR)/rtl/%,$(BENCH_L6_RTL)) tests/lanes6/prase_che_l6_s1_tb.sv \
  $(BENCH_L6_CHECKS)

$(BENCH_EARLY_END_RTL): $(STEPPING_RTL) $(BENCH_EARLY_END_PATCH)
	$(call bench_l6_spoil,$(BENCH_EARLY_END_PATCH))

$(BENCH_EARLY_END): $(BENCH_EARLY_END_RTL) $(BENCH_S1_SOURCES) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(BENCH_EARLY_END_DIR)/rtl,$(BENCH_EARLY_END_FILES))

s1-l6-bad-pass: $(BENCH_EARLY_END)
	@log=$(BENCH_EARLY_END_DIR)/s1.log; \
	if $(call bench_s1_run,$(BENCH_EARLY_END),$(BENCH_S1_CASE),$$log); then \
	  echo "early pass end: S1 NOT refused, log $$log"; exit 1; fi; \
	checks=$$(grep -c 'pass check: ' $$log); \
	others=$$(grep '%Error' $$log | grep -vc 'prase_pass_check\.sv'); \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	grep -E 'pass check: |^[0-9.]+ ns: mismatch: ' $$log | sed 's/^/  /'; \
	if [ $$checks -gt 0 ] && [ $$others -eq 0 ] && [ $$lines -eq 0 ]; then \
	  echo "early pass end: S1 refused as expected, by the pass checker alone"; \
	else \
	  echo "early pass end: not the expected refusal ($$checks pass check failures, $$others other errors, $$lines mismatch lines), log $$log"; \
	  exit 1; fi

# Each gate_NAME.patch moves the enable of one of the estimate unit's clock
# gates by a cycle in a copy of the patched RTL. The S1 test must fail on
# every copy with mismatches (make s1-l6-bad-gates, or
# make s1-l6-bad-gate-NAME for one). The testbench prints only its first
# mismatches, so the count it ends on may be larger.
BENCH_GATE_CASES = divider_early solve_close cordic_early held_late late_early word_early result_late \
  phase_late model_late
BENCH_GATE_DIR = $(BENCH_L6_DIR)/gates

.PHONY: s1-l6-bad-gates
.PRECIOUS: $(BENCH_GATE_DIR)/%/rtl/.patched $(BENCH_GATE_DIR)/%/prase_che_l6_s1_tb

$(BENCH_GATE_DIR)/%/rtl/.patched: $(STEPPING_RTL) tests/cases/lanes6/gate_%.patch
	$(call bench_l6_spoil,tests/cases/lanes6/gate_$*.patch)

$(BENCH_GATE_DIR)/%/prase_che_l6_s1_tb: $(BENCH_GATE_DIR)/%/rtl/.patched $(BENCH_S1_SOURCES) $(BENCH_MODELS) \
  $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(@D)/rtl,$(patsubst $(STEPPING_DIR)/rtl/%,$(@D)/rtl/%,$(BENCH_L6_RTL)) \
	  tests/lanes6/prase_che_l6_s1_tb.sv $(BENCH_L6_CHECKS))

s1-l6-bad-gate-%: $(BENCH_GATE_DIR)/%/prase_che_l6_s1_tb
	@log=$(BENCH_GATE_DIR)/$*/s1.log; \
	if $(call bench_s1_run,$<,$(BENCH_S1_CASE),$$log); then \
	  echo "gate $*: S1 NOT refused, log $$log"; exit 1; fi; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	grep -m 3 -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	if [ $$lines -gt 0 ] && [ -n "$$counted" ] && [ $$counted -ge $$lines ]; then \
	  echo "gate $*: S1 refused as expected, $$counted mismatches"; \
	else \
	  echo "gate $*: not the expected refusal ($$lines mismatch lines, $${counted:-no} counted), log $$log"; exit 1; fi

s1-l6-bad-gates:
	@status=0; for name in $(BENCH_GATE_CASES); do $(MAKE) --no-print-directory s1-l6-bad-gate-$$name || status=1; done; \
	exit $$status

# Every clock gate of the six-lane grade must be needed on time. A copy whose
# gate enable comes one cycle late must fail the S1 test with mismatches,
# ended by the testbench's verdict or by an assertion of the design.
BENCH_LATE_GATES = beat running element slot gather mouth spine corr window result stage

$(BENCH_L6_DIR)/late_%/rtl/.patched: $(STEPPING_RTL) tests/cases/lanes6/late_%_gate.patch
	$(call bench_l6_spoil,tests/cases/lanes6/late_$*_gate.patch)

$(BENCH_L6_DIR)/late_%/prase_che_l6_s1_tb: $(BENCH_L6_DIR)/late_%/rtl/.patched $(BENCH_S1_SOURCES) $(BENCH_MODELS) \
  $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(@D)/rtl,$(patsubst $(STEPPING_DIR)/rtl/%,$(@D)/rtl/%,$(BENCH_L6_RTL)) \
	  tests/lanes6/prase_che_l6_s1_tb.sv $(BENCH_L6_CHECKS))

s1-l6-late-%: $(BENCH_L6_DIR)/late_%/prase_che_l6_s1_tb
	@log=$(BENCH_L6_DIR)/late_$*/s1.log; \
	if $(call bench_s1_run,$<,$(BENCH_S1_CASE),$$log); then \
	  echo "late $* gate: S1 NOT refused, log $$log"; exit 1; fi; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	asserted=$$(grep -c 'Assertion failed' $$log); \
	grep -m 3 -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	grep -m 1 'Assertion failed' $$log | sed 's/^/  /'; \
	if [ $$lines -gt 0 ] && [ "$${counted:-0}" -ge $$lines ]; then \
	  echo "late $* gate: S1 refused as expected, $$counted mismatches"; \
	elif [ $$lines -gt 0 ] && [ -z "$$counted" ] && [ $$asserted -gt 0 ]; then \
	  echo "late $* gate: S1 refused as expected, stopped by an assertion after $$lines mismatches"; \
	else \
	  echo "late $* gate: not the expected refusal ($$lines mismatch lines, $${counted:-no} counted, $$asserted assertions), log $$log"; \
	  exit 1; fi

s1-l6-bad-late: $(addprefix s1-l6-late-,$(BENCH_LATE_GATES))

.PRECIOUS: $(BENCH_L6_DIR)/late_%/rtl/.patched $(BENCH_L6_DIR)/late_%/prase_che_l6_s1_tb

# every bad build of the power clock gates
s1-l6-bad-power:
	$(MAKE) s1-l6-bad-lanes
	$(MAKE) s1-l6-bad-gates
	$(MAKE) s1-l6-bad-late
	$(MAKE) s1-l6-bad-more

# The S1 test must refuse a copy of its case with one LLR changed.
BENCH_S1_SPOILED_DIR = $(BENCH_L6_DIR)/s1_spoiled
BENCH_S1_SPOIL_PATCH = tests/cases/lanes6/s1_llr.patch

s1-l6-bad-case: $(BENCH_S1) $(BENCH_S1_SPOIL_PATCH)
	rm -rf $(BENCH_S1_SPOILED_DIR)
	mkdir -p $(BENCH_S1_SPOILED_DIR)
	cp -r $(BENCH_S1_CASE) $(BENCH_S1_SPOILED_DIR)/
	patch -s -p1 --fuzz=0 -d $(BENCH_S1_SPOILED_DIR) < $(BENCH_S1_SPOIL_PATCH)
	@log=$(BENCH_S1_SPOILED_DIR)/s1.log; \
	if $(call bench_s1_run,$(BENCH_S1),$(BENCH_S1_SPOILED_DIR)/s1,$$log); then \
	  echo "spoiled case: S1 NOT refused, log $$log"; exit 1; fi; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	beats=$$(grep -cE '^[0-9.]+ ns: mismatch: window [0-9]+, output beat ' $$log); \
	grep -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	if [ $$beats -eq 1 ] && [ $$lines -eq 1 ]; then echo "spoiled case: S1 refused as expected, on the changed beat"; \
	else echo "spoiled case: not the expected refusal ($$lines mismatch lines, $$beats on output beats), log $$log"; \
	  exit 1; fi

# Each group of the lane's pass gates has a bad copy whose gates open a cycle
# early, so that every gated stage of the group skips the last step of a run
# of row steps. The paced last E pass runs two rows at 12 tones and one at 6,
# so there it skips every other step or every step. The S1 test must fail on
# each, and every mismatch it shows (the first 40) must be on an output beat
# or a result.
BENCH_LANE_GATES = error square m post
BENCH_LANE_FILES = $(patsubst $(STEPPING_DIR)/rtl/%,$(BENCH_L6_DIR)/lane_$(1)/rtl/%,$(BENCH_L6_RTL)) tests/lanes6/prase_che_l6_s1_tb.sv \
  $(BENCH_L6_CHECKS)

$(BENCH_L6_DIR)/lane_%/rtl/.patched: $(STEPPING_RTL) tests/cases/lanes6/lane_%_early.patch
	$(call bench_l6_spoil,tests/cases/lanes6/lane_$*_early.patch)

$(BENCH_L6_DIR)/lane_%/prase_che_l6_s1_tb: $(BENCH_L6_DIR)/lane_%/rtl/.patched $(BENCH_S1_SOURCES) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(BENCH_L6_DIR)/lane_$*/rtl,$(call BENCH_LANE_FILES,$*))

.PRECIOUS: $(BENCH_L6_DIR)/lane_%/rtl/.patched $(BENCH_L6_DIR)/lane_%/prase_che_l6_s1_tb

s1-l6-bad-lane-%: $(BENCH_L6_DIR)/lane_%/prase_che_l6_s1_tb
	@log=$(BENCH_L6_DIR)/lane_$*/s1.log; \
	if $(call bench_s1_run,$<,$(BENCH_S1_CASE),$$log); then \
	  echo "lane gates $* early: S1 NOT refused, log $$log"; exit 1; fi; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	outputs=$$(grep -cE '^[0-9.]+ ns: mismatch: window [0-9]+(, output beat | result )' $$log); \
	others=$$(grep '%Error' $$log | grep -vcE 'first mismatch: |Verilog \$$stop'); \
	counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	grep -m 3 -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	grep '^BENCH FAIL' $$log | sed 's/^/  /'; \
	if [ $$lines -gt 0 ] && [ "$$outputs" = "$$lines" ] && [ $$others -eq 0 ] && [ -n "$$counted" ]; then \
	  echo "lane gates $* early: S1 refused as expected, $$counted mismatches, the $$lines shown all on output beats or results"; \
	else \
	  echo "lane gates $* early: not the expected refusal ($$lines mismatch lines, $$outputs on outputs, $$others other errors), log $$log"; \
	  exit 1; fi

s1-l6-bad-lanes: $(addprefix s1-l6-bad-lane-,$(BENCH_LANE_GATES))

# More bad builds of the power gates: each lane group's gates opened a cycle
# late (late_lane_NAME_gate.patch), one term dropped from a gate's enable
# (drop_NAME.patch), and the accumulator's mouth and spine gates opened a
# cycle early (early_NAME_gate.patch). The S1 test must fail on each as on
# the late gates. Where it passes, bench-l6's sustained run is tried on the
# same copy. A copy that both pass must be a listed miss, with its reason in
# BENCH_MISS_patch, and a listed miss that is refused fails its target so
# that the list is kept true.
BENCH_MORE_LANES = error square m post
BENCH_MORE_DROPS = window_done stage_out_valid stage_pending element_emit
BENCH_MORE_EARLY = mouth spine
BENCH_MORE_DIR = $(BENCH_L6_DIR)/more

BENCH_MISS_drop_stage_pending = every cycle with pending follows a beat that set out_valid, which keeps the gate open

$(BENCH_MORE_DIR)/%/rtl/.patched: $(STEPPING_RTL) tests/cases/lanes6/%.patch
	$(call bench_l6_spoil,tests/cases/lanes6/$*.patch)

$(BENCH_MORE_DIR)/%/prase_che_l6_s1_tb: $(BENCH_MORE_DIR)/%/rtl/.patched $(BENCH_S1_SOURCES) $(BENCH_MODELS) $(BENCH_L6_DESIGN)
	$(call bench_l6_build,prase_che_l6_s1_tb,-Itests/lanes6 -I$(@D)/rtl,$(patsubst $(STEPPING_DIR)/rtl/%,$(@D)/rtl/%,$(BENCH_L6_RTL)) \
	  tests/lanes6/prase_che_l6_s1_tb.sv $(BENCH_L6_CHECKS))

$(BENCH_MORE_DIR)/%/prase_che_l6_tb: $(BENCH_MORE_DIR)/%/rtl/.patched $(STEPPING_TB) $(BENCH_L6_TB) $(BENCH_MODELS) \
  $(BENCH_L6_DESIGN)
	$(call bench_l6_build,$(BENCH_L6_TOP),-I$(STEPPING_DIR)/tb -Itests/bench -I$(@D)/rtl,$(patsubst $(STEPPING_DIR)/rtl/%,$(@D)/rtl/%,$(BENCH_L6_RTL)) \
	  $(BENCH_L6_TB))

.PRECIOUS: $(BENCH_MORE_DIR)/%/rtl/.patched $(BENCH_MORE_DIR)/%/prase_che_l6_s1_tb $(BENCH_MORE_DIR)/%/prase_che_l6_tb

# $(call bench_more_check,patch,label)
define bench_more_check
	@folder=$(BENCH_MORE_DIR)/$(1); log=$$folder/s1.log; miss='$(BENCH_MISS_$(1))'; \
	if $(call bench_s1_run,$$folder/prase_che_l6_s1_tb,$(BENCH_S1_CASE),$$log); then \
	  $(MAKE) --no-print-directory $$folder/prase_che_l6_tb > $$folder/bench.log 2>&1 || { cat $$folder/bench.log; exit 1; }; \
	  sustained=$$folder/sustained.log; \
	  $(abspath $(BENCH_MORE_DIR))/$(1)/prase_che_l6_tb +test=sustained +period_ns=$(BENCH_PERIOD) > $$sustained 2>&1; \
	  last=$$(grep -v '^- ' $$sustained | tail -n 1); \
	  grep -h '^FIGURE' $$sustained | sed 's/^/  sustained: /'; \
	  if ! grep -q '^BENCH FAIL' $$sustained && [ "$$last" = "BENCH PASS" ]; then \
	    if [ -n "$$miss" ]; then echo "$(2): listed miss, passes S1 and the sustained run ($$miss)"; exit 0; fi; \
	    echo "$(2): S1 and the sustained run NOT refused, logs $$log $$sustained"; exit 1; fi; \
	  grep -m 3 -E 'mismatch|Assertion failed' $$sustained | sed 's/^/  /'; \
	  if [ -n "$$miss" ]; then echo "$(2): listed as a miss but refused by the sustained run, log $$sustained"; exit 1; fi; \
	  echo "$(2): S1 passed, the sustained run refused it ($$last)"; exit 0; \
	fi; \
	lines=$$(grep -cE '^[0-9.]+ ns: mismatch: ' $$log); \
	counted=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) mismatches.*/\1/p' $$log); \
	asserted=$$(grep -c 'Assertion failed' $$log); \
	grep -m 3 -E '^[0-9.]+ ns: mismatch: ' $$log | sed 's/^[0-9.]* ns: /  /'; \
	grep -m 1 'Assertion failed' $$log | sed 's/^/  /'; \
	if [ -n "$$miss" ]; then echo "$(2): listed as a miss but refused by S1, log $$log"; exit 1; fi; \
	if [ $$lines -gt 0 ] && [ "$${counted:-0}" -ge $$lines ]; then \
	  echo "$(2): S1 refused as expected, $$counted mismatches"; \
	elif [ $$lines -gt 0 ] && [ -z "$$counted" ] && [ $$asserted -gt 0 ]; then \
	  echo "$(2): S1 refused as expected, stopped by an assertion after $$lines mismatches"; \
	else \
	  echo "$(2): not the expected refusal ($$lines mismatch lines, $${counted:-no} counted, $$asserted assertions), log $$log"; \
	  exit 1; fi
endef

s1-l6-late-lane-%: $(BENCH_MORE_DIR)/late_lane_%_gate/prase_che_l6_s1_tb
	$(call bench_more_check,late_lane_$*_gate,lane gates $* late)

s1-l6-drop-%: $(BENCH_MORE_DIR)/drop_%/prase_che_l6_s1_tb
	$(call bench_more_check,drop_$*,dropped term $*)

s1-l6-early-%: $(BENCH_MORE_DIR)/early_%_gate/prase_che_l6_s1_tb
	$(call bench_more_check,early_$*_gate,early $* gate)

s1-l6-bad-more: $(addprefix s1-l6-late-lane-,$(BENCH_MORE_LANES)) $(addprefix s1-l6-drop-,$(BENCH_MORE_DROPS)) \
  $(addprefix s1-l6-early-,$(BENCH_MORE_EARLY))

.DEFAULT_GOAL := $(lanes6_default_goal)
