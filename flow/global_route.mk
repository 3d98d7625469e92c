# Global route of the clock-stage layout in the open router: pictures of the
# layout and its congestion, and the wire demand across the channels

GLOBAL_ROUTE_DEF = $(patsubst %.odb,%.def,$(CLOCK_DB))
GLOBAL_ROUTE_DIR ?= $(LAYOUT_DIR)/global_route_figures
GLOBAL_ROUTE_GUIDES = $(GLOBAL_ROUTE_DIR)/$(DESIGN_TOP).guide
GLOBAL_ROUTE_GCELLS = $(GLOBAL_ROUTE_DIR)/$(DESIGN_TOP)_gcells.txt
GLOBAL_ROUTE_LOG = $(GLOBAL_ROUTE_DIR)/global_route.log
GLOBAL_ROUTE_IMAGES = $(LAYOUT_IMAGES)/$(VIEW_NAME)_global_route.png $(LAYOUT_IMAGES)/$(VIEW_NAME)_congestion.png
CHANNEL_TABLE = $(LAYOUT_IMAGES)/$(VIEW_NAME)_channels.txt

.PHONY: global-route-figures

# The rule reads the clock stage's DEF as it stands and never rebuilds the
# layout, so the run note gives the stage key that made it. A key newer than
# the DEF belongs to a stage run that did not finish, and is refused.
global-route-figures: $(GLOBAL_ROUTE_DEF)
	test ! $(LAYOUT_DIR)/clock/key -nt $(GLOBAL_ROUTE_DEF) \
	  || { echo "$(GLOBAL_ROUTE_DEF) is older than its stage key"; exit 1; }
	mkdir -p $(GLOBAL_ROUTE_DIR) $(LAYOUT_IMAGES)
	rm -f $(GLOBAL_ROUTE_IMAGES) $(CHANNEL_TABLE) $(LAYOUT_IMAGES)/$(VIEW_NAME)_global_route_run.txt \
	  $(GLOBAL_ROUTE_GUIDES) $(GLOBAL_ROUTE_GCELLS)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(GLOBAL_ROUTE_DEF) GUIDES=$(GLOBAL_ROUTE_GUIDES) \
	  ROUTE_FIGURES=$(GLOBAL_ROUTE_GCELLS) ROUTE_IMAGE=$(word 1,$(GLOBAL_ROUTE_IMAGES)) \
	  CONGESTION_IMAGE=$(word 2,$(GLOBAL_ROUTE_IMAGES)) \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) flow/global_route_figures.tcl > $(GLOBAL_ROUTE_LOG) 2>&1 \
	  || { tail -n 30 $(GLOBAL_ROUTE_LOG); exit 1; }
	sed -n '/Final congestion report/,/^Total /p' $(GLOBAL_ROUTE_LOG)
	$(PYTHON) flow/channel_demand.py --def $(GLOBAL_ROUTE_DEF) --guides $(GLOBAL_ROUTE_GUIDES) \
	  --route-figures $(GLOBAL_ROUTE_GCELLS) --out $(CHANNEL_TABLE)
	for image in $(GLOBAL_ROUTE_IMAGES); do \
	  convert $$image -resize 900x -colors 64 $$image || exit 1; done
	{ echo "$(VIEW_NAME)_global_route.png and $(VIEW_NAME)_congestion.png: made by flow/global_route_figures.tcl,"; \
	  echo "then cut to 900 pixels wide and 64 colours with ImageMagick. $(notdir $(CHANNEL_TABLE)):"; \
	  echo "made by flow/channel_demand.py from the guides of the same run. Both from"; \
	  echo "$(GLOBAL_ROUTE_DEF), the DEF of the clock stage, whose inputs were:"; \
	  grep -E '^[0-9a-f]{64} ' $(LAYOUT_DIR)/clock/key; } > $(LAYOUT_IMAGES)/$(VIEW_NAME)_global_route_run.txt
	ls -l $(GLOBAL_ROUTE_IMAGES) $(CHANNEL_TABLE)

# a layout without macros has no channels, and must be refused
.PHONY: channel-demand-cases

channel-demand-cases: flow/channel_demand.py
	@log=$(BUILD_DIR)/checks/channel_demand_no_macros.log; mkdir -p $$(dirname $$log); \
	  $(PYTHON) flow/channel_demand.py --def tests/cases/layout/no_macros.def \
	    --guides tests/cases/layout/no_macros.guide --route-figures tests/cases/layout/no_macros_gcells.txt \
	    --out $(BUILD_DIR)/checks/channel_demand_no_macros.txt > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "no RM_IHPSG13_\* macros" $$log; then \
	    echo "no_macros.def: refused as expected"; cat $$log; \
	  else echo "no_macros.def: NOT refused (exit $$status), log $$log"; exit 1; fi
