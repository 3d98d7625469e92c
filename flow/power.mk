# power of a signed-off layout by class, unit, clock gate and SRAM

# The rules below must not become the including makefile's default goal.
power_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
POWER_SCRIPT = flow/power_breakdown.py
POWER_CASES = tests/cases/power_breakdown
POWER_CASE_DIR = $(or $(BUILD_DIR),build)/checks/power_breakdown
POWER_CLOCK ?= core_clk
POWER_SIGNOFF_DIR ?= build/signoff/prase_che_l6
POWER_DEF ?= build/prase_che_l6/final/prase_che_l6.def

.PHONY: power-breakdown power-breakdown-cases

# POWER_WINDOWS is the number of full windows in the sign-off's workload, and
# has no default because it changes with the testbench run.
power-breakdown: $(POWER_SCRIPT)
	@test -n "$(POWER_WINDOWS)" || { echo "power-breakdown: set POWER_WINDOWS" >&2; exit 1; }
	@test -n "$(POWER_OUT)" || { echo "power-breakdown: set POWER_OUT to the .rst file to write" >&2; exit 1; }
	@mkdir -p $(dir $(POWER_OUT))
	$(PYTHON) $(POWER_SCRIPT) $(POWER_SIGNOFF_DIR) $(POWER_DEF) --clock $(POWER_CLOCK) \
	  --windows $(POWER_WINDOWS) --out $(POWER_OUT)

# The good case must reproduce its expected tables exactly, and runs in place
# because they name its files. Each bad case is a copy of the good one with
# its own files laid over it (and those in absent.txt removed), and must be
# refused with the message listed in cases.txt.
power-breakdown-cases: $(POWER_SCRIPT)
	@test -s $(POWER_CASES)/cases.txt || { echo "no $(POWER_CASES)/cases.txt"; exit 1; }
	@rm -rf $(POWER_CASE_DIR) && mkdir -p $(POWER_CASE_DIR) || exit 1; status=0; \
	while read -r name expected message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  if [ ! -d $(POWER_CASES)/$$name ]; then \
	    echo "$$name: no folder $(POWER_CASES)/$$name"; status=1; continue; fi; \
	  folder=$(POWER_CASES)/$$name; \
	  if [ "$$name" != good ]; then \
	    folder=$(POWER_CASE_DIR)/$$name; mkdir -p $$folder; \
	    cp -R $(POWER_CASES)/good/. $$folder/ && cp -R $(POWER_CASES)/$$name/. $$folder/ || exit 1; \
	    if [ -f $$folder/absent.txt ]; then (cd $$folder && xargs rm -f < absent.txt); fi; \
	  fi; \
	  log=$(POWER_CASE_DIR)/$$name.log; \
	  $(PYTHON) $(POWER_SCRIPT) $$folder $$folder/design.def --clock core_clk --windows 4 \
	    --units $$folder/units.txt --out $(POWER_CASE_DIR)/$$name.rst > $$log 2>&1 < /dev/null; result=$$?; \
	  if [ $$result -ne $$expected ]; then \
	    echo "$$name: exit $$result, expected $$expected"; sed 's/^/  /' $$log; status=1; \
	  elif [ $$expected -eq 0 ] && ! cmp -s $$folder/expected.rst $(POWER_CASE_DIR)/$$name.rst; then \
	    echo "$$name: exit 0, tables differ from $$folder/expected.rst"; status=1; \
	  elif [ $$expected -eq 0 ] && ! cmp -s $$folder/expected.json $(POWER_CASE_DIR)/$$name.json; then \
	    echo "$$name: exit 0, figures differ from $$folder/expected.json"; status=1; \
	  elif [ $$expected -ne 0 ] && ! grep -qF -- "$$message" $$log; then \
	    echo "$$name: exit $$result, but not for: $$message"; sed 's/^/  /' $$log; status=1; \
	  elif [ $$expected -eq 0 ]; then echo "$$name: exit 0 as expected, tables as in expected.rst"; \
	  else echo "$$name: refused as expected: $$(sed 's/^power breakdown: //' $$log | head -1)"; fi; \
	done < $(POWER_CASES)/cases.txt; exit $$status

.DEFAULT_GOAL := $(power_default_goal)
