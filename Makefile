# Prase-CHE: model, testbench, synthesis, layout and sign-off
# Run from the repository root. build/ may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/prase_che.toml
ECO_CONFIG ?= signoff/prase_che_eco.toml

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tools/simulator.mk
include tools/checks.mk
include flow/flow.mk
include flow/checks/checks.mk
include flow/checks/eco.mk

.DEFAULT_GOAL := all

.PHONY: all ci check-function check-flow early signoff release checks eco-checks check-cases

all: place

# the README's test command: what continuous integration runs
ci: check-function check-flow

# testbench, coverage and mutants on the RTL, through the sign-off command
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# the flow through global placement, its equivalence with the RTL, and the
# early sign-off of the placed design
check-flow: place
	$(MAKE) equiv NETLIST=$(PLACE_NETLIST)
	$(MAKE) early

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF)

# the project's own checks on the routed design: no unknown control output
# after reset, a shift through every chain, hold-buffer share, utilization,
# insertion delay and skew on the routed parasitics; and their bad inputs
checks: gds
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) layout-figures FIGURES_DEF=$(FINAL_DEF) FIGURES_SPEF=$(LAYOUT_DIR)/final/prase_che.spef
check-cases: xcheck-cases scan-cases layout-cases eco-frozen-cases eco-misses-cases

# the same on the second stepping, with its equivalence to the RTL and the
# check that the ECO kept every SRAM, register and clock cell in place
# The ECO netlist is proved against the RTL, and register by register
# against the synthesized netlist, which is proved against the RTL.
eco-checks: eco-gds
	$(MAKE) equiv NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv
	$(MAKE) equiv-paired NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_NAME=eco
	$(MAKE) layout-figures FIGURES_DEF=$(ECO_DEF) FIGURES_SPEF=$(ECO_DIR)/final/prase_che.spef FIGURES_NAME=eco
	$(MAKE) eco-frozen

# both steppings from the RTL to GDS and their hand-off views, then every
# check of the sign-off command on each, and the project's own checks
SIGNOFF_INPUTS = gds handoff eco-gds eco-handoff $(POWER_SOURCES_BUILT)

signoff: $(SIGNOFF_INPUTS)
	$(SIGNOFF) run $(CONFIG)
	$(SIGNOFF) run $(ECO_CONFIG)
	$(MAKE) checks eco-checks

# the release bars on both steppings
release: $(SIGNOFF_INPUTS)
	$(SIGNOFF) run $(CONFIG) --release --out $(BUILD_DIR)/../signoff/release_prase_che
	$(SIGNOFF) run $(ECO_CONFIG) --release --out $(BUILD_DIR)/../signoff/release_prase_che_eco
