# Layout stages of the tracker, run from the top of the repository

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

# A grade's settings and any stage script that differs stand in its own
# folder, which the stage scripts find by FLOW_BLOCK. The others are the
# two-lane block's.
FLOW_LIBRARY = $(sort $(wildcard flow/lib/*.tcl))
FLOW_BASE = flow/prase_che
FLOW_BLOCK ?= $(FLOW_BASE)
export FLOW_BLOCK
# A derivative's settings read those of the grade that it starts from,
# which FLOW_PARENT names.
FLOW_PARENT ?=
block_script = $(firstword $(wildcard $(FLOW_BLOCK)/$(1)) $(FLOW_BASE)/$(1))
FLOORPLAN_EXTRA ?=
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOW_LIBRARY) $(FLOW_SETTINGS) $(FLOORPLAN_EXTRA) \
                   $(sort $(FLOW_BASE)/setup.tcl $(if $(FLOW_PARENT),$(FLOW_PARENT)/setup.tcl) $(FLOW_BLOCK)/setup.tcl) \
                   $(call block_script,floorplan.tcl)
PLACE_INPUTS = $(call block_script,grid.tcl) $(call block_script,place.tcl) flow/spare_sites.py
CLOCK_INPUTS = $(call block_script,clock.tcl)
ROUTE_INPUTS = $(call block_script,route.tcl)
GDS_INPUTS = flow/stream_gds.py $(GDS_TECH) $(GDS_CELLS)
HANDOFF_INPUTS = $(call block_script,handoff.tcl) $(call block_script,timing_model.tcl) \
                 $(call block_script,mode_sdc.tcl)

FLOORPLAN_DB = $(LAYOUT_DIR)/floorplan/$(DESIGN_TOP).odb
PLACE_DB = $(LAYOUT_DIR)/place/$(DESIGN_TOP).odb
PLACE_DEF = $(LAYOUT_DIR)/place/$(DESIGN_TOP).def
CLOCK_DB = $(LAYOUT_DIR)/clock/$(DESIGN_TOP).odb
FINAL_DB = $(LAYOUT_DIR)/final/$(DESIGN_TOP).odb
FINAL_DEF = $(LAYOUT_DIR)/final/$(DESIGN_TOP).def
FINAL_NETLIST = $(LAYOUT_DIR)/final/$(DESIGN_TOP).v
FINAL_GDS = $(LAYOUT_DIR)/final/$(DESIGN_TOP).gds
HANDOFF_DIR = $(LAYOUT_DIR)/handoff
VIEW_NAME ?= $(DESIGN_TOP)

# second stepping: an ECO on the routed base, in a folder of its own
# A grade with an ECO script of its own takes that one instead.
BLOCK_ECO = $(if $(filter-out $(FLOW_BASE),$(FLOW_BLOCK)),$(wildcard $(FLOW_BLOCK)/eco.tcl))
ECO_DIR ?= $(LAYOUT_DIR)_eco
ifeq ($(BLOCK_ECO),)
ECO_SDC = $(LAYOUT_SDC) eco/prase_che_eco.sdc
ECO_INPUTS = $(FLOW_BASE)/eco.tcl $(FLOW_BASE)/eco_misses.tcl eco/prase_che_eco.sdc
ECO_HANDOFF_FILES = $(ECO_INPUTS)
else
ECO_SDC = $(LAYOUT_SDC)
ECO_INPUTS = $(FLOW_BLOCK)/eco.tcl $(FLOW_BLOCK)/spare_eco.tcl
ECO_HANDOFF_FILES = $(ECO_INPUTS) $(wildcard eco/$(DESIGN_TOP)_eco_*.patch) $(ECO_DIR)/eco/spares_used.txt
endif
ECO_DB = $(ECO_DIR)/final/$(DESIGN_TOP).odb
ECO_DEF = $(ECO_DIR)/final/$(DESIGN_TOP).def
ECO_NETLIST = $(ECO_DIR)/final/$(DESIGN_TOP).v
ECO_GDS = $(ECO_DIR)/final/$(DESIGN_TOP).gds
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff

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

STAGE_ENV = RESULTS=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC="$(LAYOUT_SDC)" FLOW_SETTINGS=$(FLOW_SETTINGS) \
  $(if $(PIN_ORDER_DEF),PIN_ORDER_DEF=$(PIN_ORDER_DEF))

.PHONY: floorplan place clock route gds handoff eco eco-gds eco-handoff check-floorplan layout-images routed-image \
  floorplan-cases FORCE

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB) check-floorplan
clock: $(CLOCK_DB)
route: $(FINAL_DB)
gds: $(FINAL_GDS)
handoff: $(HANDOFF_DIR)/done
eco: $(ECO_DB)
eco-gds: $(ECO_GDS)
eco-handoff: $(ECO_HANDOFF_DIR)/done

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

$(ECO_DIR)/eco/key: $(LAYOUT_DIR)/route/key FORCE
	$(call write_key,cat $(LAYOUT_DIR)/route/key;,$(ECO_INPUTS))

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan/key
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(call block_script,floorplan.tcl) > $(LAYOUT_DIR)/floorplan/floorplan.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/floorplan/floorplan.log; exit 1; }
	cat $(LAYOUT_DIR)/floorplan/floorplan.rpt

$(PLACE_DB): $(LAYOUT_DIR)/place/key $(FLOORPLAN_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(call block_script,place.tcl) > $(LAYOUT_DIR)/place/place.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/place/place.log; exit 1; }
	grep -h "^scan:\|^check:" $(LAYOUT_DIR)/place/place.log
	head -n 3 $(LAYOUT_DIR)/place/timing.rpt
	sed -n '/Final congestion report/,/^Total /p' $(LAYOUT_DIR)/place/place.log

$(CLOCK_DB): $(LAYOUT_DIR)/clock/key $(PLACE_DB)
	rm -f $@
	$(STAGE_ENV) $(PNR_RUN) $(call block_script,clock.tcl) > $(LAYOUT_DIR)/clock/clock.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/clock/clock.log; exit 1; }
	grep -h "^check:" $(LAYOUT_DIR)/clock/clock.log
	head -n 3 $(LAYOUT_DIR)/clock/timing.rpt
	grep -h "^clock \|^u_" $(LAYOUT_DIR)/clock/clock.rpt

# The routing stage leaves a note of each step's figures in route/figures.txt
# as it goes. A route with violations keeps its DEF for a look, but not the
# database that stands for the stage.
$(FINAL_DB): $(LAYOUT_DIR)/route/key $(CLOCK_DB)
	rm -f $@ $(LAYOUT_DIR)/route/congestion*.rpt
	$(STAGE_ENV) $(PNR_RUN) $(call block_script,route.tcl) > $(LAYOUT_DIR)/route/route.log 2>&1 \
	  || { rm -f $@; cat $(LAYOUT_DIR)/route/figures.txt; tail -n 30 $(LAYOUT_DIR)/route/route.log; exit 1; }
	cat $(LAYOUT_DIR)/route/figures.txt

# The ECO starts from the routed base database and writes its own. Only
# new and resized cells move, and only their nets are routed again. The
# open timer lists the slew misses before it, with each one's fix, and
# finds none after it, or the stage fails.
ECO_MISSES_LEFT = awk '$$1 == "slew" { print "slew miss left:", $$0; bad = 1 } \
  $$1 == "setup" || $$1 == "hold" || $$1 == "hold_ends" { seen[$$1] = 1 } \
  ($$1 == "setup" || $$1 == "hold") && $$2 !~ /^[0-9.]+$$/ { print $$1, "slack", $$2, "ns"; bad = 1 } \
  $$1 == "hold_ends" && $$2 != 0 { print $$2, "hold ends short"; bad = 1 } \
  END { if (length(seen) < 3) { print "no timing figures in", FILENAME; bad = 1 }; exit bad }'
ECO_TIMER = LONG_NET_UM=300 SLEW_LIMIT=0.8 SLEW_MARGIN=10 SDC="$(ECO_SDC)" \
  $(OPENROAD) -no_splash -exit $(FLOW_BASE)/eco_misses.tcl

ifeq ($(BLOCK_ECO),)
$(ECO_DB): $(ECO_DIR)/eco/key $(FINAL_DB)
	rm -f $@ $(ECO_DIR)/eco/misses_*.txt
	LAYOUT_DEF=$(FINAL_DEF) SPEF=$(LAYOUT_DIR)/final/$(DESIGN_TOP).spef REPORT=$(ECO_DIR)/eco/misses_before.txt \
	  $(ECO_TIMER) > $(ECO_DIR)/eco/misses_before.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/eco/misses_before.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/eco/misses_before.log
	RESULTS=$(ECO_DIR) BASE_RESULTS=$(LAYOUT_DIR) SDC="$(ECO_SDC)" MISSES=$(ECO_DIR)/eco/misses_before.txt \
	  FLOW_SETTINGS=$(FLOW_SETTINGS) $(PNR_RUN) $(FLOW_BASE)/eco.tcl > $(ECO_DIR)/eco/eco.log 2>&1 \
	  || { rm -f $@; cat $(ECO_DIR)/eco/figures.txt; tail -n 30 $(ECO_DIR)/eco/eco.log; exit 1; }
	cat $(ECO_DIR)/eco/figures.txt
	LAYOUT_DEF=$(ECO_DEF) SPEF=$(ECO_DIR)/final/$(DESIGN_TOP).spef REPORT=$(ECO_DIR)/eco/misses_after.txt \
	  $(ECO_TIMER) > $(ECO_DIR)/eco/misses_after.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_DIR)/eco/misses_after.log; exit 1; }
	grep '^eco:' $(ECO_DIR)/eco/misses_after.log
	$(ECO_MISSES_LEFT) $(ECO_DIR)/eco/misses_after.txt || { rm -f $@; exit 1; }

else
# A block with an ECO script of its own takes a functional change on its
# spare cells, in metal alone: the script fails on any cell added, removed,
# moved or resized, and on any timing, limit, routing or antenna miss.
$(ECO_DB): $(ECO_DIR)/eco/key $(FINAL_DB)
	rm -f $@
	mkdir -p $(ECO_DIR)/eco
	RESULTS=$(ECO_DIR) BASE_RESULTS=$(LAYOUT_DIR) SDC="$(ECO_SDC)" FLOW_SETTINGS=$(FLOW_SETTINGS) \
	  $(PNR_RUN) $(FLOW_BLOCK)/eco.tcl > $(ECO_DIR)/eco/eco.log 2>&1 \
	  || { rm -f $@; cat $(ECO_DIR)/eco/figures.txt; tail -n 30 $(ECO_DIR)/eco/eco.log; exit 1; }
	cat $(ECO_DIR)/eco/figures.txt $(ECO_DIR)/eco/spares_used.txt

# the hand-off carries the list of spares used, which the ECO writes
$(ECO_DIR)/handoff/key: $(ECO_DB)
endif

# GDS and hand-off views of a stepping
# $(call stepping_views,folder,key of its final database,SDC files,extra hand-off files)
#
# The GDS takes the cells' and SRAMs' layouts from the kit, and the layers
# and vias of the DEF by the flow's technology file.
#
# Each timing model and each mode's SDC is written in a session of its own,
# with one corner or mode loaded, since with both corners the fast model
# takes the slow corner's delays.
define stepping_views
$(1)/gds/key: $(2) FORCE
	$$(call write_key,cat $(2);,$$(GDS_INPUTS))

$(1)/final/$$(DESIGN_TOP).gds: $(1)/gds/key $(1)/final/$$(DESIGN_TOP).odb
	rm -f $$@
	$$(KLAYOUT_PYTHON) flow/stream_gds.py --tech $$(GDS_TECH) --def $(1)/final/$$(DESIGN_TOP).def \
	  $$(addprefix --lef ,$$(GDS_LEFS)) $$(addprefix --gds ,$$(GDS_CELLS)) --top $$(DESIGN_TOP) \
	  --report $(1)/gds/stream.rpt --out $$@ > $(1)/gds/stream.log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(1)/gds/stream.log; exit 1; }
	cat $(1)/gds/stream.rpt

$(1)/handoff/key: $(2) FORCE
	$$(call write_key,cat $(2);,$$(HANDOFF_INPUTS) $(3) $(4))

$(1)/handoff/done: $(1)/handoff/key $(1)/final/$$(DESIGN_TOP).odb $(1)/final/$$(DESIGN_TOP).gds
	rm -f $$@ $(1)/handoff/MANIFEST
	RESULTS=$(1) SDC="$(3)" $$(PNR_RUN) $$(call block_script,handoff.tcl) > $(1)/handoff/handoff.log 2>&1 \
	  || { tail -n 30 $(1)/handoff/handoff.log; exit 1; }
	for corner in slow fast; do \
	  RESULTS=$(1) SDC="$(3)" CORNER=$$$$corner $$(PNR_RUN) $$(call block_script,timing_model.tcl) \
	    > $(1)/handoff/timing_model_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(1)/handoff/timing_model_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  RESULTS=$(1) SDC="$(3)" SIGNOFF_MODE=$$$$mode $$(PNR_RUN) $$(call block_script,mode_sdc.tcl) \
	    > $(1)/handoff/mode_sdc_$$$$mode.log 2>&1 \
	    || { tail -n 30 $(1)/handoff/mode_sdc_$$$$mode.log; exit 1; }; \
	done
	cp $(1)/final/$$(DESIGN_TOP).gds $(1)/handoff/$$(VIEW_NAME).gds
	$(if $(4),mkdir -p $(1)/handoff/eco && cp $(4) $(1)/handoff/eco/)
	cd $(1)/handoff && find . -type f ! -name '*.log' ! -name MANIFEST ! -name done ! -name key \
	  | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	cat $(1)/handoff/MANIFEST
	touch $$@
endef

$(eval $(call stepping_views,$(LAYOUT_DIR),$(LAYOUT_DIR)/route/key,$(LAYOUT_SDC),))
$(eval $(call stepping_views,$(ECO_DIR),$(ECO_DIR)/eco/key,$(ECO_SDC),$(ECO_HANDOFF_FILES)))

# floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py --settings $(FLOW_BLOCK)/setup.tcl \
	  --floorplan-def $(LAYOUT_DIR)/floorplan/$(DESIGN_TOP).def --def $(PLACE_DEF) \
	  $(if $(PIN_ORDER_DEF),--pin-order-def $(PIN_ORDER_DEF)) \
	  > $(LAYOUT_DIR)/place/check_floorplan.rpt; status=$$?; \
	  cat $(LAYOUT_DIR)/place/check_floorplan.rpt; exit $$status

# pictures of the placed design, with a note of the run that made them
layout-images: $(PLACE_DB)
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DEF) IMAGES=$(LAYOUT_IMAGES) VIEW_NAME=$(VIEW_NAME) \
	  $(OPENROAD) -no_splash -threads $(THREADS) flow/images.tcl > $(LAYOUT_DIR)/place/images.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/place/images.log; exit 1; }
	for image in $(LAYOUT_IMAGES)/$(VIEW_NAME)_placed.png $(LAYOUT_IMAGES)/$(VIEW_NAME)_density.png; do \
	  convert $$image -resize 900x -colors 32 $$image || exit 1; done
	{ echo "$(VIEW_NAME)_placed.png and $(VIEW_NAME)_density.png: made by flow/images.tcl,"; \
	  echo "then cut to 900 pixels wide and 32 colours with ImageMagick,"; \
	  echo "from the placed DEF of the place stage, whose inputs were:"; \
	  grep -E '^[0-9a-f]{64} ' $(LAYOUT_DIR)/place/key; } > $(LAYOUT_IMAGES)/$(VIEW_NAME)_layout_run.txt
	ls -l $(LAYOUT_IMAGES)

# feed points of the chip's TopMetal2 grid
# The chip's straps run level over the block, 10 um wide, each net every
# 180 um from the die's bottom edge (VDD from 70 um, VSS from 160 um), and
# meet the block's TopMetal1 stripes through TopVia2 wherever the nets agree.
# Sign-off feeds the static drop analysis at those crossings.
POWER_SOURCES = signoff/$(VIEW_NAME).sources.toml
POWER_SOURCES_BUILT = $(LAYOUT_DIR)/power/$(VIEW_NAME).sources.toml
CHIP_GRID = --strap-width 10 --strap-pitch 180 --power-offset 70 --ground-offset 160

.PHONY: power-sources

power-sources: $(POWER_SOURCES_BUILT)
	cp $(POWER_SOURCES_BUILT) $(POWER_SOURCES)

$(POWER_SOURCES_BUILT): $(FINAL_DB) flow/power_sources.py
	mkdir -p $(@D)
	$(PYTHON) flow/power_sources.py --def $(FINAL_DEF) $(CHIP_GRID) --out $@

# picture of the routed layout, with a note of the run that made it
routed-image: $(FINAL_DB)
	mkdir -p $(LAYOUT_IMAGES)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) IMAGE=$(LAYOUT_IMAGES)/$(VIEW_NAME)_routed.png \
	  $(OPENROAD) -no_splash -threads $(THREADS) flow/routed_image.tcl > $(LAYOUT_DIR)/final/image.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/final/image.log; exit 1; }
	convert $(LAYOUT_IMAGES)/$(VIEW_NAME)_routed.png -resize 900x -colors 64 $(LAYOUT_IMAGES)/$(VIEW_NAME)_routed.png
	{ echo "$(VIEW_NAME)_routed.png: made by flow/routed_image.tcl, then cut to 900 pixels"; \
	  echo "wide and 64 colours with ImageMagick, from the routed DEF of the route"; \
	  echo "stage, whose inputs were:"; \
	  grep -E '^[0-9a-f]{64} ' $(LAYOUT_DIR)/route/key; } > $(LAYOUT_IMAGES)/$(VIEW_NAME)_routed_run.txt

FORCE:

# bad inputs that the checks must refuse
FLOORPLAN_CASES = tests/cases/floorplan

floorplan-cases:
	bash flow/floorplan_cases.sh checks $(FLOORPLAN_CASES) $(LAYOUT_DIR)/cases/checks
	bash flow/floorplan_cases.sh stages $(FLOORPLAN_CASES) $(LAYOUT_DIR)/cases/stages \
	  LAYOUT_NETLIST=$(LAYOUT_NETLIST)

# spare gates within reach of each unit's registers
SPARE_CASES = tests/cases/spares

.PHONY: spare-reach spare-reach-cases

SPARE_REACH_OPTIONS ?=

spare-reach: $(FINAL_DB) flow/spare_reach.py
	$(PYTHON) flow/spare_reach.py --def $(FINAL_DEF) $(SPARE_REACH_OPTIONS) > $(LAYOUT_DIR)/final/spare_reach.txt 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/final/spare_reach.txt; exit $$status

# near.def must pass and every other case must be refused
spare-reach-cases: flow/spare_reach.py
	@status=0; for name in far few few_logic register_far register_few near; do \
	  $(PYTHON) flow/spare_reach.py --def $(SPARE_CASES)/$$name.def > /dev/null 2>&1; result=$$?; \
	  if [ $$name = near ]; then expected=0; else expected=1; fi; \
	  if [ $$result -eq $$expected ]; then echo "$$name: exit $$result as expected"; \
	  else echo "$$name: exit $$result, expected $$expected"; status=1; fi; \
	done; exit $$status

# where each unit lands, for the floorplan's plan; a layout without its six
# macros or without rows must be refused
.PHONY: unit-zones unit-zones-cases

unit-zones: $(PLACE_DB)
	$(PYTHON) flow/unit_zones.py --settings $(FLOW_BLOCK)/setup.tcl --def $(PLACE_DEF)

unit-zones-cases: flow/unit_zones.py
	@status=0; for name in no_macros no_rows; do \
	  $(PYTHON) flow/unit_zones.py --settings $(FLOW_BLOCK)/setup.tcl --def tests/cases/layout/$$name.def \
	    > /dev/null 2>&1 && { echo "$$name.def: NOT refused"; status=1; } || echo "$$name.def: refused as expected"; \
	done; exit $$status
