# Layout figures: utilization, hold buffer share, clock insertion delay and skew

# The rules below must not become the including makefile's default goal.
figures_default_goal := $(.DEFAULT_GOAL)

OPENROAD ?= openroad
FIGURE_THREADS ?= 4
FIGURE_RUN = $(OPENROAD) -no_splash -threads $(FIGURE_THREADS) -exit

# The figures are taken from the placed DEF unless FIGURES_DEF names another,
# such as the routed one. Wires are estimated from the placement unless
# FIGURES_SPEF gives parasitics that cover every driver.
FIGURES_DEF ?= $(PLACE_DEF)
FIGURES_SPEF ?=
FIGURES_NAME ?= $(notdir $(patsubst %/,%,$(dir $(FIGURES_DEF))))
FIGURES_DIR = $(BUILD_DIR)/checks/figures/$(FIGURES_NAME)
FIGURES_SDC ?= $(SDC_FILE)
FIGURES_CLOCKS ?= core_clk hclk
FIGURES_CORNERS ?= slow fast
LAYOUT_CASES = tests/cases/layout

.PHONY: layout-figures area-figures clock-figures layout-cases

layout-figures: area-figures clock-figures

# A run passes only with its closing CHECK-PASS line.
# $(call figure_run,log,script,environment)
define figure_run
	$(3) $(FIGURE_RUN) $(2) > $(1) 2>&1; status=$$?; \
	  sed -n '/^\(layout\|clock\|corner\|parasitics\|cells\|macros\|core\|utilization\|hold\|CHECK-\)/p' $(1); \
	  [ $$status -eq 0 ] && grep -q '^CHECK-PASS' $(1)
endef

area-figures: $(FIGURES_DEF) flow/checks/area_figures.tcl flow/checks/common.tcl
	mkdir -p $(FIGURES_DIR)
	$(call figure_run,$(FIGURES_DIR)/area.log,flow/checks/area_figures.tcl,LAYOUT_DEF=$(FIGURES_DEF))

clock-figures: $(FIGURES_DEF) flow/checks/clock_figures.tcl flow/checks/common.tcl
	mkdir -p $(FIGURES_DIR)
	@status=0; for corner in $(FIGURES_CORNERS); do \
	  $(call figure_run,$(FIGURES_DIR)/clock_$$corner.log,flow/checks/clock_figures.tcl, \
	    LAYOUT_DEF=$(FIGURES_DEF) CORNER=$$corner CLOCK_SDC=$(FIGURES_SDC) \
	    CLOCK_PORTS="$(FIGURES_CLOCKS)" SPEF=$(FIGURES_SPEF) SPEF_COPY_DIR=$(FIGURES_DIR)) || status=1; \
	done; exit $$status

# Every case must be refused with its own message.
layout-cases: flow/checks/area_figures.tcl flow/checks/clock_figures.tcl flow/checks/common.tcl
	@mkdir -p $(BUILD_DIR)/checks/figures/cases
	@status=0; while read -r script def message; do \
	  case "$$script" in ''|'#'*) continue;; esac; \
	  log=$(BUILD_DIR)/checks/figures/cases/$${def%.def}.log; \
	  spef=; if [ -f $(LAYOUT_CASES)/$${def%.def}.py ]; then \
	    spef=$(BUILD_DIR)/checks/figures/cases/$${def%.def}.spef; \
	    $(PYTHON) $(LAYOUT_CASES)/$${def%.def}.py $$spef || status=1; fi; \
	  LAYOUT_DEF=$(LAYOUT_CASES)/$$def CORNER=slow CLOCK_SDC=$(LAYOUT_CASES)/clocks.sdc \
	    CLOCK_PORTS="core_clk hclk" SPEF=$$spef SPEF_COPY_DIR=$(BUILD_DIR)/checks/figures/cases \
	    $(FIGURE_RUN) flow/checks/$${script}_figures.tcl > $$log 2>&1 < /dev/null; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "^CHECK-FAIL: .*$$message" $$log; then \
	    echo "$$def: refused as expected"; grep '^CHECK-FAIL' $$log; \
	  else echo "$$def: NOT refused as expected (exit $$result), log $$log"; status=1; fi; \
	done < $(LAYOUT_CASES)/cases.txt; exit $$status

.DEFAULT_GOAL := $(figures_default_goal)
