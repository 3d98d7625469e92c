# Layout stages of prase_che, run from the top of the repository

ifeq ($(origin SYNTH_NETLIST),undefined)
include tools/tools.mk
endif

OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SDC_FILE)
LAYOUT_DIR ?= $(BUILD_DIR)
LAYOUT_IMAGES ?= doc/images
FLOW_SETTINGS ?=

FLOW_LIBRARY = $(sort $(wildcard flow/lib/*.tcl))
FLOW_BLOCK = flow/prase_che
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOW_LIBRARY) $(FLOW_SETTINGS) \
                   $(FLOW_BLOCK)/setup.tcl $(FLOW_BLOCK)/floorplan.tcl
PLACE_INPUTS = $(FLOW_BLOCK)/grid.tcl $(FLOW_BLOCK)/place.tcl
CLOCK_INPUTS = $(FLOW_BLOCK)/clock.tcl
ROUTE_INPUTS = $(FLOW_BLOCK)/route.tcl
GDS_INPUTS = flow/stream_gds.py $(GDS_TECH) $(GDS_CELLS)
HANDOFF_INPUTS = $(FLOW_BLOCK)/handoff.tcl $(FLOW_BLOCK)/timing_model.tcl

FLOORPLAN_DB = $(LAYOUT_DIR)/floorplan/prase_che.odb
PLACE_DB = $(LAYOUT_DIR)/place/prase_che.odb
PLACE_DEF = $(LAYOUT_DIR)/place/prase_che.def
CLOCK_DB = $(LAYOUT_DIR)/clock/prase_che.odb
FINAL_DB = $(LAYOUT_DIR)/final/prase_che.odb
FINAL_DEF = $(LAYOUT_DIR)/final/prase_che.def
FINAL_NETLIST = $(LAYOUT_DIR)/final/prase_che.v
FINAL_GDS = $(LAYOUT_DIR)/final/prase_che.gds
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
HANDOFF_LIBS = $(HANDOFF_DIR)/prase_che_slow.lib $(HANDOFF_DIR)/prase_che_fast.lib

# views for the GDS: the cells' layouts from the kit, the LEFs that the DEF
# was made with from the flow's platform
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_TECH ?= $(FLOW_PLATFORM)/sg13g2.lyt
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
            $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
GDS_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
           $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
           $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
           $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

STAGE_ENV = RESULTS=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)

.PHONY: floorplan place clock route gds handoff check-floorplan layout-images floorplan-cases FORCE

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) check-floorplan
clock: $(CLOCK_DB)
route: $(FINAL_DB)
gds: $(FINAL_GDS)
handoff: $(HANDOFF_DIR)/done

# Stages rebuild on content. A stage's key holds the sums of its inputs and
# the key of the stage before it, and is rewritten only when it changes, so
# that make goes by the key's time and never by the inputs' times.
define write_key
	mkdir -p $(@D)
	{ echo '$(PNR_RUN) $(STAGE_ENV)'; $(1) for file in $(2); do \
	  test -f $$file || { echo "missing input $$file" >&2; exit 1; }; \
	  echo "$$(sha256sum < $$file) $$file"; done; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LAYOUT_DIR)/floorplan/key: $(LAYOUT_NETLIST) FORCE
	$(call write_key,,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/place/key: $(LAYOUT_DIR)/floorplan/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/floorplan/key;,$(PLACE_INPUTS))

$(LAYOUT_DIR)/clock/key: $(LAYOUT_DIR)/place/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/place/key;,$(CLOCK_INPUTS))

$(LAYOUT_DIR)/route/key: $(LAYOUT_DIR)/clock/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/clock/key;,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/gds/key: $(LAYOUT_DIR)/route/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/route/key;,$(GDS_INPUTS))

$(LAYOUT_DIR)/handoff/key: $(LAYOUT_DIR)/route/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/route/key;,$(HANDOFF_INPUTS))

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan/key
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_BLOCK)/floorplan.tcl > $(LAYOUT_DIR)/floorplan/floorplan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/floorplan/floorplan.log; exit 1; }
	cat $(LAYOUT_DIR)/floorplan/floorplan.rpt

$(PLACE_DB): $(LAYOUT_DIR)/place/key $(FLOORPLAN_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_BLOCK)/place.tcl > $(LAYOUT_DIR)/place/place.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/place/place.log; exit 1; }
	grep -h "^scan:\|^check:" $(LAYOUT_DIR)/place/place.log
	head -n 3 $(LAYOUT_DIR)/place/timing.rpt
	sed -n '/Final congestion report/,/^Total /p' $(LAYOUT_DIR)/place/place.log

$(CLOCK_DB): $(LAYOUT_DIR)/clock/key $(PLACE_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_BLOCK)/clock.tcl > $(LAYOUT_DIR)/clock/clock.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/clock/clock.log; exit 1; }
	grep -h "^check:" $(LAYOUT_DIR)/clock/clock.log
	head -n 3 $(LAYOUT_DIR)/clock/timing.rpt
	grep -h "^clock \|^u_" $(LAYOUT_DIR)/clock/clock.rpt

# The routing stage leaves a note of each step's figures in route/figures.txt
# as it goes. A route with violations keeps its DEF for a look, but not the
# database that stands for the stage.
$(FINAL_DB): $(LAYOUT_DIR)/route/key $(CLOCK_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_BLOCK)/route.tcl > $(LAYOUT_DIR)/route/route.log 2>&1 \
	  || { rm -f $@; cat $(LAYOUT_DIR)/route/figures.txt; tail -n 30 $(LAYOUT_DIR)/route/route.log; exit 1; }
	cat $(LAYOUT_DIR)/route/figures.txt

# The GDS takes the cells' and SRAMs' layouts from the kit, and the layers and
# vias of the DEF by the flow's technology file.
$(FINAL_GDS): $(LAYOUT_DIR)/gds/key $(FINAL_DB)
	rm -f $@
	$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $(GDS_TECH) --def $(FINAL_DEF) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top prase_che \
	  --report $(LAYOUT_DIR)/gds/stream.rpt --out $@ > $(LAYOUT_DIR)/gds/stream.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(LAYOUT_DIR)/gds/stream.log; exit 1; }
	cat $(LAYOUT_DIR)/gds/stream.rpt

# Each timing model is written in a session of its own, with one corner
# loaded, since with both the fast model takes the slow corner's delays.
$(HANDOFF_DIR)/done: $(LAYOUT_DIR)/handoff/key $(FINAL_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(FLOW_BLOCK)/handoff.tcl > $(HANDOFF_DIR)/handoff.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/handoff.log; exit 1; }
	for corner in slow fast; do \
	  $(STAGE_ENV) CORNER=$$corner $(PNR_RUN) $(FLOW_BLOCK)/timing_model.tcl \
	    > $(HANDOFF_DIR)/timing_model_$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_DIR)/timing_model_$$corner.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
	touch $@

# floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py --settings $(FLOW_BLOCK)/setup.tcl \
	  --floorplan-def $(LAYOUT_DIR)/floorplan/prase_che.def --def $(PLACE_DEF) \
	  > $(LAYOUT_DIR)/place/check_floorplan.rpt; status=$$?; \
	  cat $(LAYOUT_DIR)/place/check_floorplan.rpt; exit $$status

# pictures of the placed design, with a note of the run that made them
layout-images: $(PLACE_DB)
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DEF) IMAGES=$(LAYOUT_IMAGES) \
	  $(OPENROAD) -no_splash -threads $(THREADS) flow/images.tcl > $(LAYOUT_DIR)/place/images.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/place/images.log; exit 1; }
	for image in $(LAYOUT_IMAGES)/prase_che_placed.png $(LAYOUT_IMAGES)/prase_che_density.png; do \
	  convert $$image -resize 900x -colors 32 $$image || exit 1; done
	{ echo "prase_che_placed.png and prase_che_density.png: made by flow/images.tcl,"; \
	  echo "then cut to 900 pixels wide and 32 colours with ImageMagick,"; \
	  echo "from the placed DEF of the place stage, whose inputs were:"; \
	  grep -E '^[0-9a-f]{64} ' $(LAYOUT_DIR)/place/key; } > $(LAYOUT_IMAGES)/prase_che_layout_run.txt
	ls -l $(LAYOUT_IMAGES)

FORCE:

# bad inputs that the checks must refuse
FLOORPLAN_CASES = tests/cases/floorplan

floorplan-cases:
	bash flow/floorplan_cases.sh checks $(FLOORPLAN_CASES) $(LAYOUT_DIR)/cases/checks
	bash flow/floorplan_cases.sh stages $(FLOORPLAN_CASES) $(LAYOUT_DIR)/cases/stages \
	  LAYOUT_NETLIST=$(LAYOUT_NETLIST)
