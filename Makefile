# Prase-CHE: model, testbench, synthesis, layout and sign-off
# Run from the repository root. build/ may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/prase_che.toml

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

.DEFAULT_GOAL := all

.PHONY: all ci check-function check-flow early signoff checks check-cases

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
# insertion delay and skew; and their bad inputs
checks: gds
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) layout-figures FIGURES_DEF=$(FINAL_DEF)
check-cases: xcheck-cases scan-cases layout-cases

# every level from the RTL to GDS and the hand-off views, then every check of
# the sign-off command and the project's own checks
signoff: gds handoff
	$(SIGNOFF) run $(CONFIG)
	$(MAKE) checks
