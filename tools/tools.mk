# Tool commands of the flow: synthesis, place and route, simulation, equivalence

# The rules below must not become the including makefile's default goal.
tools_default_goal := $(.DEFAULT_GOAL)

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/prase_che.sdc

# The two-lane block sets its lane count by its parameter, a grade by its
# own top module, which takes no parameter.
DESIGN_TOP ?= prase_che
LANES ?= 2
LANE_PARAMETER ?= LANES=$(LANES)

BUILD_DIR ?= build/$(DESIGN_TOP)
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
PLACE_NETLIST = $(BUILD_DIR)/place/$(DESIGN_TOP).v

# the platform's DONT_USE_CELLS
DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
            $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE_DIRS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON))
RTL_HEADERS = $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE_DIRS)))
RTL_SOURCES = $(RTL_FILES) $(RTL_HEADERS)

SYNTH_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_USE_CELLS="$(DONT_USE_CELLS)" SIGNOFF_MODE=func \
  RTL_INCLUDES="$(RTL_INCLUDE_DIRS)"
REF_OPTIONS = --top $(DESIGN_TOP) $(addprefix -G ,$(LANE_PARAMETER)) $(addprefix -I ,$(RTL_INCLUDE_DIRS))

.PHONY: synth cells-by-unit lane-counts equiv equiv-paired tool-versions tools-present

# synthesis
synth: $(SYNTH_NETLIST)
cells-by-unit: $(SYNTH_DIR)/cells_by_unit.txt

$(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.txt &: tools/synth.tcl $(SDC_FILE) $(DESIGN_JSON) $(RTL_SOURCES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(DESIGN_TOP) \
	  $(if $(LANE_PARAMETER),$(LANES),-) $(SDC_FILE) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

# the same synthesis at other lane counts, for the choice of LANES
$(BUILD_DIR)/synth_lanes%/cells_by_unit.txt: tools/synth.tcl $(SDC_FILE) $(DESIGN_JSON) $(RTL_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl $(@D) prase_che $* $(SDC_FILE) $(RTL_FILES) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

LANE_COUNTS = $(BUILD_DIR)/synth_lanes2/cells_by_unit.txt \
              $(BUILD_DIR)/synth_lanes3/cells_by_unit.txt \
              $(BUILD_DIR)/synth_lanes4/cells_by_unit.txt

lane-counts: $(BUILD_DIR)/cells_by_lanes.txt

# one column for each lane count, the lanes summed into one row
$(BUILD_DIR)/cells_by_lanes.txt: $(LANE_COUNTS)
	awk 'FNR == 1 { column++ } \
	  /^#/ || $$1 == "unit" { next } \
	  { unit = $$1 ~ /^g_lane/ ? "lanes" : $$1; \
	    if (!(unit in seen)) { seen[unit] = 1; order[++rows] = unit } \
	    cells[unit, column] += $$2; \
	    if (unit == "total") logic[column] = $$2 - $$4 - $$5 } \
	  END { printf "%-16s %10s %10s %10s\n", "unit", "LANES=2", "LANES=3", "LANES=4"; \
	    for (row = 1; row <= rows; row++) \
	      printf "%-16s %10d %10d %10d\n", order[row], cells[order[row], 1], cells[order[row], 2], cells[order[row], 3]; \
	    printf "%-16s %10d %10d %10d\n", "total_logic", logic[1], logic[2], logic[3] }' $^ > $@
	cat $@

# equivalence of a netlist of the flow with the RTL
# Where the reference holds unknown values (reads past an end, undriven nets,
# full or parallel cases), the job lets them match any value; the findings
# that caused it are printed.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= $(basename $(notdir $(patsubst %/,%,$(dir $(NETLIST)))))
EQUIV_DIR = $(BUILD_DIR)/equiv/$(EQUIV_NAME)
EQUIV_WALL_S ?= 3600

# A copy of the netlist without the scan outputs, which the RTL ties low and
# the layout stitches to the chains: the port goes from the top's header and
# its declaration becomes a wire.
DROP_PORT = python3 -c 'import re, sys; \
  port, source, target = sys.argv[1:]; \
  text = open(source).read(); \
  head = re.search(r"module $(DESIGN_TOP)\s*\(.*?\);", text, re.S); \
  ports = [name.strip() for name in head.group(0)[head.group(0).index("(") + 1:-2].split(",")]; \
  text = text[:head.start()] + "module $(DESIGN_TOP)(" + ", ".join(name for name in ports if name != port) + ");" + text[head.end():]; \
  text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+" + port + r"\s*;", r"wire\1 " + port + ";", text, count=1); \
  sys.exit(f"no output {port} in {source}") if count != 1 else open(target, "w").write(text)'

equiv: $(NETLIST) $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_SOURCES) tools/equiv.yaml.in
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref $(REF_OPTIONS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	$(DROP_PORT) scan_out $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIBS) $(EQUIV_DIR)/in/
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s/@GOLDEN_X@/$$golden_x/" -e 's/@WALL@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(THREADS)/' \
	  -e 's/@TOP@/$(DESIGN_TOP)/' tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 20 equiv.log; echo "equivalence exit $$status"; exit $$status

# A netlist of the flow against the synthesized one, register by register:
# the layout keeps every register's name, so each is paired with its own.
# With the proof of the synthesized netlist against the RTL (make equiv) it
# ties the layout to the RTL register for register, where the RTL's own
# reference names some registers otherwise.
EQUIV_PAIRED_DIR = $(BUILD_DIR)/equiv/$(EQUIV_NAME)_paired

equiv-paired: $(NETLIST) $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_SOURCES) tools/equiv_paired.yaml.in
	rm -rf $(EQUIV_PAIRED_DIR)
	mkdir -p $(EQUIV_PAIRED_DIR)/in
	$(DROP_PORT) scan_out $(SYNTH_NETLIST) $(EQUIV_PAIRED_DIR)/in/syn.v
	$(DROP_PORT) scan_out $(NETLIST) $(EQUIV_PAIRED_DIR)/in/net.v
	$(GATESYN) ref $(REF_OPTIONS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out -o $(EQUIV_PAIRED_DIR)/boxes.v $(RTL_FILES) > $(EQUIV_PAIRED_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_PAIRED_DIR)/ref.log; exit 1; }
	cp $(EQUIV_PAIRED_DIR)/boxes.v.boxes $(EQUIV_PAIRED_DIR)/in/ref.v.boxes
	cp $(SLOW_LIBS) $(EQUIV_PAIRED_DIR)/in/
	sed -e 's/@WALL@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(THREADS)/' -e 's/@TOP@/$(DESIGN_TOP)/' \
	  tools/equiv_paired.yaml.in > $(EQUIV_PAIRED_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PAIRED_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; echo "equivalence exit $$status"; exit $$status

# the four tools must be installed: a missing one fails the build
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; done

# versions for tools/README.rst
tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

# layout stages
# Each layout stage is a Tcl script that the router runs and leaves.
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit

include tools/equiv_rtl.mk
include tools/equiv_gated.mk

.DEFAULT_GOAL := $(tools_default_goal)
