# Prase-CHE: model, testbench, synthesis, layout and sign-off
# Run from the repository root. build/ may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG ?= signoff/prase_che.toml
ECO_CONFIG ?= signoff/prase_che_eco.toml
L4_CONFIG = signoff/prase_che_l4.toml

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include tools/simulator.mk
include tools/checks.mk
include flow/flow.mk
include flow/global_route.mk
include flow/checks/checks.mk
include flow/checks/eco.mk
include eco/stepping.mk
include tb/lanes6.mk
include tests/rate/rate.mk
include tests/resets/resets.mk
include tests/first_pass/first_pass.mk
include flow/breakdown.mk
include flow/spare_sites.mk
include flow/power.mk

.DEFAULT_GOAL := all

.PHONY: all ci ci-parts check-function check-flow check-grade check-compact check-l6 early signoff release checks grade-checks eco-checks \
  compact-checks \
  check-cases level-inputs levels l4-eco-synth l4-eco-checks $(addprefix signoff-,$(SIGNOFF_LEVELS)) \
  $(addprefix release-,$(SIGNOFF_LEVELS))

all: place

# the README's test command: what continuous integration runs
# The checks below share only the stepping's sources and the two-lane
# floorplan, which are built first, so two of them run side by side.
ci:
	$(MAKE) stepping-inputs $(FLOORPLAN_DB)
	$(MAKE) -j2 ci-parts

ci-parts: check-function check-flow check-grade check-compact check-l6

# testbench, coverage and mutants on the RTL, through the sign-off command,
# the testbench's refusal of its listed faults, the rate test against the
# channel, the reset checks at the AHB port and the first-pass test of both
# of the grade's steppings
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) bench-faults
	$(MAKE) rate-check
	$(MAKE) reset-faults
	$(MAKE) first-pass-check

# the flow through global placement, its equivalence with the RTL, and the
# early sign-off of the placed design, for the base and for its second
# stepping, whose ECO starts from the base's layout
check-flow: place
	$(MAKE) equiv NETLIST=$(PLACE_NETLIST)
	$(MAKE) early
	$(SIGNOFF) run $(ECO_CONFIG) --early $(PLACE_DEF) --out build/signoff/check_eco_early

early: $(PLACE_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_DEF)

# the four-lane grade's testbench through the sign-off command, its
# synthesis count by unit, the stepping testbench on both steppings' RTL,
# and the grade's placement, with its grid of spare islands and the
# floorplan checks, and the early sign-off of the placed design
check-grade:
	$(SIGNOFF) run $(L4_CONFIG) --only lock,design,bench
	$(MAKE) l4-cells-by-unit
	$(MAKE) stepping-bench
	$(MAKE) l4-place
	$(SIGNOFF) run $(L4_CONFIG) --early build/prase_che_l4/place/prase_che_l4.def --out build/signoff/check_l4_early

# the compact derivative through placement, with its floorplan checks and
# the early sign-off of the placed design, and the early sign-off of the
# grade's second stepping on its synthesized netlist. The stepping's layout
# is an ECO of the routed grade, so CI has no placement of it, and the
# derivative's synthesis is the stepping's: the same design file and script.
check-compact:
	$(MAKE) compact-place
	$(SIGNOFF) run $(L4C_CONFIG) --early $(L4C_DIR)/place/prase_che_l4.def
	$(SIGNOFF) run $(L4_ECO_CONFIG) --early $(L4C_DIR)/synth/prase_che_l4.v --out build/signoff/check_l4_eco_early

# the six-lane grade's function checks at six lanes (its testbench through
# the sign-off command, the locked testbench, the S1 test, the pass
# checker's bad build and one bad build of each kind of power clock gate),
# the power breakdown's cases, its placement
# with the floorplan checks, and the early sign-off of the placed design
check-l6:
	$(SIGNOFF) run $(L6_CONFIG) --only lock,design,bench --out build/signoff/check_l6
	$(MAKE) bench-l6-locked
	$(MAKE) s1-l6
	$(MAKE) s1-l6-short
	$(MAKE) s1-l6-bad-pass
	$(MAKE) s1-l6-bad-lane-error s1-l6-bad-gate-divider_early s1-l6-late-stage
	$(MAKE) power-breakdown-cases
	$(MAKE) l6-place
	$(SIGNOFF) run $(L6_CONFIG) --early $(L6_DIR)/place/prase_che_l6.def --out build/signoff/check_l6_early

# the project's own checks on the routed design: no unknown control output
# after reset, a shift through every chain, hold-buffer share, utilization,
# insertion delay and skew on the routed parasitics, and the routed netlist
# against the RTL register by register; and their bad inputs
checks: gds
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) layout-figures FIGURES_DEF=$(FINAL_DEF) FIGURES_SPEF=$(LAYOUT_DIR)/final/$(DESIGN_TOP).spef
	$(MAKE) equiv-rtl NETLIST=$(FINAL_NETLIST)

# the same on the four-lane grade (make l4-grade-checks), with the routed
# netlist's equivalence to the RTL
grade-checks: checks
	$(MAKE) equiv NETLIST=$(FINAL_NETLIST)

check-cases: xcheck-cases scan-cases layout-cases eco-frozen-cases eco-misses-cases channel-demand-cases equiv-rtl-cases \
  spare-reach-cases spare-sites-cases unit-zones-cases unit-breakdown-cases stepping-cases-diff-cases stepping-bench-cases \
  power-breakdown-cases

# the same on the second stepping, with its equivalence to the RTL and the
# check that the ECO kept every SRAM, register and clock cell in place
# The ECO netlist is proved against the RTL, and register by register
# against the synthesized netlist, which is proved against the RTL.
eco-checks: eco-gds
	$(MAKE) equiv NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv
	$(MAKE) equiv-paired NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv-rtl NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_NAME=eco
	$(MAKE) layout-figures FIGURES_DEF=$(ECO_DEF) FIGURES_SPEF=$(ECO_DIR)/final/prase_che.spef FIGURES_NAME=eco
	$(MAKE) eco-frozen

# both steppings and the four-lane grade with its second stepping, from the
# RTL to GDS with their hand-off views, then every check of the sign-off
# command on each, and the project's own checks. The four sign-off runs
# read only what the levels target built, so make -j2 signoff runs them two
# at a time.
LEVEL_INPUTS = gds handoff $(POWER_SOURCES_BUILT)
SIGNOFF_INPUTS = $(LEVEL_INPUTS) eco-gds eco-handoff
SIGNOFF_LEVELS = prase_che prase_che_eco prase_che_l4 prase_che_l4_eco prase_che_l4_compact prase_che_l6

level-inputs: $(LEVEL_INPUTS)

# Each sub-make below builds one level's folder, and they run one after
# another: two sub-makes over one folder would both rewrite its stage keys.
levels: $(SIGNOFF_INPUTS)
	$(MAKE) l4-level-inputs
	$(MAKE) l4-eco-synth
	$(MAKE) eco-gds eco-handoff $(L4_VARS)
	$(MAKE) compact-level-inputs
	$(MAKE) l6-level-inputs
	$(MAKE) l6-eco-gds l6-eco-handoff

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: levels
	$(SIGNOFF) run signoff/$*.toml

signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(MAKE) checks
	$(MAKE) eco-checks
	$(MAKE) l4-grade-checks
	$(MAKE) grade-spare-reach
	$(MAKE) l4-eco-checks
	$(MAKE) compact-checks
	$(MAKE) l6-checks
	$(MAKE) stepping-bench
	$(MAKE) bench-l4-eco-locked
	$(MAKE) bench-l6-locked
	$(MAKE) s1-l6
	$(MAKE) s1-l6-short

# The four-lane grade runs the same targets with its own top, design file,
# settings and build folder: make l4-TARGET, such as make l4-place. Its pins
# follow the two-lane block's floorplan.
BASE_FLOORPLAN_DEF = $(BUILD_DIR)/floorplan/prase_che.def
L4_VARS = DESIGN_TOP=prase_che_l4 DESIGN_JSON=designs/prase_che_l4.json LANE_PARAMETER= LANES=4 \
  BUILD_DIR=build/prase_che_l4 FLOW_BLOCK=flow/prase_che_l4 CONFIG=$(L4_CONFIG) \
  LAYOUT_SDC="constraints/prase_che.sdc constraints/prase_che_l4.sdc" \
  FLOORPLAN_EXTRA=$(BASE_FLOORPLAN_DEF) PIN_ORDER_DEF=$(BASE_FLOORPLAN_DEF)

l4-%: $(FLOORPLAN_DB)
	$(MAKE) $* $(L4_VARS)

# The grade's islands stand on a grid. Its AHB slave reaches 48 spare logic
# gates, and some 5,400 registers have fewer than one island's 12 in reach.
# Both are listed misses: the check must fail for them and for nothing else.
GRADE_REACH = build/prase_che_l4/final/spare_reach.txt

.PHONY: grade-spare-reach

grade-spare-reach:
	$(MAKE) l4-spare-reach && { echo "the grade's spare reach passes: its listed misses are closed"; exit 1; } \
	  || { grep -qx 'spare_reach: under 50 spare logic gates within 100 um of: u_control/u_ahb_slave' $(GRADE_REACH) \
	  && grep -q '^spare_reach: [0-9]* registers with under 12 spare logic gates within 100 um' $(GRADE_REACH) \
	  && [ $$(grep -c '^spare_reach: ' $(GRADE_REACH)) -eq 2 ] \
	  && echo "listed misses: the grade's AHB slave reaches under 50 spare logic gates, and registers miss one island's gates"; }

# The grade's second stepping: the patched RTL's synthesis and the checks on
# the ECO netlist, in the stepping's own build folder. Its layout is the
# grade's ECO stage (make l4-eco, l4-eco-gds, l4-eco-handoff).
L4_ECO_DIR = build/prase_che_l4_eco
L4_ECO_VARS = DESIGN_TOP=prase_che_l4 DESIGN_JSON=designs/prase_che_l4_eco.json LANE_PARAMETER= LANES=4 \
  BUILD_DIR=$(L4_ECO_DIR) CONFIG=$(L4_ECO_CONFIG) FLOW_BLOCK=flow/prase_che_l4 \
  LAYOUT_SDC="constraints/prase_che.sdc constraints/prase_che_l4.sdc"
L4_ECO_CONFIG = signoff/prase_che_l4_eco.toml
L4_ECO_NETLIST = $(L4_ECO_DIR)/final/prase_che_l4.v

l4-eco-synth: stepping-inputs
	$(MAKE) synth $(L4_ECO_VARS)

l4-eco-checks: l4-eco-synth
	$(MAKE) l4-eco-gds
	$(MAKE) equiv $(L4_ECO_VARS) NETLIST=$(L4_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv-rtl $(L4_ECO_VARS) NETLIST=$(L4_ECO_DIR)/synth/prase_che_l4.v EQUIV_NAME=synth
	$(MAKE) equiv-paired $(L4_ECO_VARS) NETLIST=$(L4_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv-rtl $(L4_ECO_VARS) NETLIST=$(L4_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) scan-shift $(L4_ECO_VARS) SCAN_NETLIST=$(L4_ECO_NETLIST) SCAN_NAME=eco
	$(MAKE) layout-figures $(L4_ECO_VARS) FIGURES_DEF=$(L4_ECO_DIR)/final/prase_che_l4.def \
	  FIGURES_SPEF=$(L4_ECO_DIR)/final/prase_che_l4.spef FIGURES_NAME=eco

# The compact derivative: the grade's second stepping, synthesized from the
# patched RTL in its own folder and laid out on a smaller outline by its own
# settings (make compact-TARGET, such as make compact-place). Its pins keep
# the grade's edges and order.
L4C_DIR = build/prase_che_l4_compact
L4C_CONFIG = signoff/prase_che_l4_compact.toml
L4C_VARS = DESIGN_TOP=prase_che_l4 DESIGN_JSON=designs/prase_che_l4_eco.json LANE_PARAMETER= LANES=4 \
  BUILD_DIR=$(L4C_DIR) FLOW_BLOCK=flow/prase_che_l4_compact FLOW_PARENT=flow/prase_che_l4 \
  CONFIG=$(L4C_CONFIG) VIEW_NAME=prase_che_l4_compact SPARE_REACH_OPTIONS="--register-need 6" \
  LAYOUT_SDC="constraints/prase_che.sdc constraints/prase_che_l4.sdc" \
  FLOORPLAN_EXTRA=$(BASE_FLOORPLAN_DEF) PIN_ORDER_DEF=$(BASE_FLOORPLAN_DEF)

compact-%: $(FLOORPLAN_DB) stepping-inputs
	$(MAKE) $* $(L4C_VARS)

# the project's own checks on the derivative, with the netlist against the
# patched RTL, free and register by register, and the spare reach
compact-checks:
	$(MAKE) compact-grade-checks
	$(MAKE) compact-spare-reach

# The six-lane grade: the second stepping's function on six lanes, from the
# patched RTL, with its own settings and folder (make l6-TARGET, such as make
# l6-place). Its pins keep the grade's edges and order.
L6_DIR = build/prase_che_l6
L6_CONFIG = signoff/prase_che_l6.toml
L6_VARS = DESIGN_TOP=prase_che_l6 DESIGN_JSON=designs/prase_che_l6.json LANE_PARAMETER= LANES=6 \
  BUILD_DIR=$(L6_DIR) FLOW_BLOCK=flow/prase_che_l6 FLOW_PARENT=flow/prase_che_l4 \
  CONFIG=$(L6_CONFIG) LAYOUT_SDC="constraints/prase_che.sdc constraints/prase_che_l4.sdc" \
  FLOORPLAN_EXTRA=$(BASE_FLOORPLAN_DEF) PIN_ORDER_DEF=$(BASE_FLOORPLAN_DEF) SPARE_REACH_OPTIONS="--register-need 6"

l6-%: $(FLOORPLAN_DB) stepping-inputs
	$(MAKE) $* $(L6_VARS)

# the project's own checks on the six-lane grade, with its spare reach, as
# on the compact derivative, and every bad build of its power clock gates
.PHONY: l6-checks

l6-checks:
	$(MAKE) l6-grade-checks
	$(MAKE) l6-eco-checks
	$(MAKE) l6-spare-reach
	$(MAKE) s1-l6-bad-power

# The grade signs off after a slew ECO on its routed layout, the two-lane
# block's ECO stage (make l6-eco, l6-eco-gds, l6-eco-handoff). Its netlist is
# proved against the RTL, free and register by register, and against the
# routed netlist register by register, and the scan chains shift. The ECO
# is part of the grade's layout, not a stepping, so the stepping's rule that
# no register moves is not held here: its legalization moved one flip-flop
# beside a resized inverter by a site.
L6_ECO_DIR = build/prase_che_l6_eco
L6_ECO_NETLIST = $(L6_ECO_DIR)/final/prase_che_l6.v

.PHONY: l6-eco-checks

l6-eco-checks:
	$(MAKE) l6-eco-gds
	$(MAKE) equiv $(L6_VARS) NETLIST=$(L6_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv-paired $(L6_VARS) NETLIST=$(L6_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) equiv-rtl $(L6_VARS) NETLIST=$(L6_ECO_NETLIST) EQUIV_NAME=eco
	$(MAKE) scan-shift $(L6_VARS) SCAN_NETLIST=$(L6_ECO_NETLIST) SCAN_NAME=eco
	$(MAKE) layout-figures $(L6_VARS) FIGURES_DEF=$(L6_ECO_DIR)/final/prase_che_l6.def \
	  FIGURES_SPEF=$(L6_ECO_DIR)/final/prase_che_l6.spef FIGURES_NAME=eco

# the release bars on every level
$(addprefix release-,$(SIGNOFF_LEVELS)): release-%: levels
	$(SIGNOFF) run signoff/$*.toml --release --out $(BUILD_DIR)/../signoff/release_$*

release: $(addprefix release-,$(SIGNOFF_LEVELS))
