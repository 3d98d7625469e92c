# Cells and registers of a unit by sub-block, from the synthesized netlist

# The rules below must not become the including makefile's default goal.
breakdown_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3
BREAKDOWN = $(PYTHON) flow/unit_breakdown.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  --liberty $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
BREAKDOWN_CASES = tests/cases/breakdown

.PHONY: estimate-breakdown l4-estimate-breakdown unit-breakdown-cases

# The netlist is read as it stands and never synthesized again here, so that
# the table belongs to the run that wrote the netlist. A missing netlist
# fails.
estimate-breakdown: flow/unit_breakdown.py
	@test -f $(SYNTH_NETLIST) || { echo "no netlist $(SYNTH_NETLIST): run make synth first" >&2; exit 1; }
	$(BREAKDOWN) $(SYNTH_NETLIST) --top $(DESIGN_TOP) --unit u_estimate --fold 'prase_clock_gate*' \
	  --out $(SYNTH_DIR)/estimate_breakdown.txt

# Named here because the pattern rule l4-% first brings the two-lane
# floorplan up to date, which this report does not need.
l4-estimate-breakdown:
	$(MAKE) estimate-breakdown $(L4_VARS)

# Each case must pass with its line in the report, or be refused with its
# message.
unit-breakdown-cases: flow/unit_breakdown.py
	@mkdir -p $(BUILD_DIR)/checks/breakdown
	@status=0; while read -r name netlist unit options expect message; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  [ "$$options" = - ] && options=; \
	  log=$(BUILD_DIR)/checks/breakdown/$$name.log; \
	  $(BREAKDOWN) $(BREAKDOWN_CASES)/$$netlist --unit $$unit $$options > $$log 2>&1 < /dev/null; \
	  result=$$?; \
	  if [ "$$expect" = pass ]; then \
	    if [ $$result -eq 0 ] && tr -s ' ' < $$log | grep -qxF -- "$$message"; then \
	      echo "$$name: passed as expected"; \
	    else echo "$$name: NOT passed as expected (exit $$result), log $$log"; status=1; fi; \
	  elif [ $$result -ne 0 ] && grep -qF -- "$$message" $$log; then \
	    echo "$$name: refused as expected"; grep '^unit breakdown: ' $$log; \
	  else echo "$$name: NOT refused as expected (exit $$result), log $$log"; status=1; fi; \
	done < $(BREAKDOWN_CASES)/cases.txt; exit $$status

.DEFAULT_GOAL := $(breakdown_default_goal)
