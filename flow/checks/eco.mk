# Second stepping by ECO: frozen cells, pins and die, change budget, hold share

# The rules below must not become the including makefile's default goal.
eco_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
ECO_START_DEF ?= $(FINAL_DEF)
ECO_LEF_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_LEFS = $(addprefix $(ECO_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef \
             RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
ECO_CHECK = $(PYTHON) flow/checks/eco_frozen.py $(addprefix --lef ,$(ECO_LEFS))
ECO_CHECK_DIR = $(BUILD_DIR)/checks/eco
ECO_FIGURES_DIR = $(BUILD_DIR)/checks/figures
ECO_CASES = tests/cases/eco

.PHONY: eco-frozen eco-frozen-cases eco-misses-cases

# The hold share is taken from both layouts even when the frozen check fails,
# so that the two figures can be read side by side.
eco-frozen: $(ECO_START_DEF) $(ECO_DEF) flow/checks/eco_frozen.py
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_FIGURES_DIR)/eco_start/area.log $(ECO_FIGURES_DIR)/eco/area.log
	@status=0; \
	$(ECO_CHECK) --start $(ECO_START_DEF) --eco $(ECO_DEF) \
	  --report $(ECO_CHECK_DIR)/eco_frozen.rpt || status=1; \
	$(MAKE) --no-print-directory area-figures FIGURES_DEF=$(ECO_START_DEF) FIGURES_NAME=eco_start || status=1; \
	$(MAKE) --no-print-directory area-figures FIGURES_DEF=$(ECO_DEF) FIGURES_NAME=eco || status=1; \
	echo "hold share before and after the ECO:"; \
	for name in eco_start eco; do \
	  line=$$(grep -h '^hold share' $(ECO_FIGURES_DIR)/$$name/area.log 2>/dev/null); \
	  if [ -n "$$line" ]; then echo "$$name: $$line"; \
	  else echo "$$name: no hold share line in $(ECO_FIGURES_DIR)/$$name/area.log"; status=1; fi; \
	done; exit $$status

# Every case must be refused with its own message, but for the one whose
# message is the pass line, which must pass.
eco-frozen-cases: flow/checks/eco_frozen.py
	@mkdir -p $(ECO_CHECK_DIR)/cases
	@status=0; while read -r name start eco options message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  [ "$$options" = - ] && options=; \
	  log=$(ECO_CHECK_DIR)/cases/$$name.log; \
	  $(ECO_CHECK) --start $(ECO_CASES)/$$start --eco $(ECO_CASES)/$$eco $$options > $$log 2>&1 < /dev/null; \
	  result=$$?; \
	  case "$$message" in \
	  CHECK-PASS*) \
	    if [ $$result -eq 0 ] && grep -qxF "$$message" $$log; then \
	      echo "$$name: passed as expected"; grep '^eco: cells' $$log; \
	    else echo "$$name: NOT passed as expected (exit $$result), log $$log"; status=1; fi;; \
	  *) \
	    if [ $$result -ne 0 ] && grep '^CHECK-FAIL: ' $$log | grep -qF -- "$$message"; then \
	      echo "$$name: refused as expected"; grep '^CHECK-FAIL' $$log; \
	    else echo "$$name: NOT refused as expected (exit $$result), log $$log"; status=1; fi;; \
	  esac; \
	done < $(ECO_CASES)/cases.txt; exit $$status

# The report of the open timer after the ECO must hold no slew miss, no
# negative slack and no hold end short; each case breaks one of them.
eco-misses-cases:
	@status=0; for case in $(ECO_CASES)/misses_*.txt; do \
	  if $(ECO_MISSES_LEFT) $$case; then echo "$$case: NOT refused"; status=1; \
	  else echo "$$case: refused as expected"; fi; \
	done; exit $$status

.DEFAULT_GOAL := $(eco_default_goal)
