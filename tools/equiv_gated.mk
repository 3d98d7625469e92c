# Equivalence of the six-lane grade's gated netlist with the grade's RTL of
# release 1.4, before the power clock gates (make l6-equiv-gated)

# The gates of run r21 must change no value that leaves the block. The
# reference is release 1.4's six-lane RTL, taken from that commit and patched
# to the second stepping as its own makefile does; the candidate is the
# synthesized netlist of the gated RTL, which make l6-equiv proves equal to
# that RTL. Registers are free, since the gated design holds some of them
# where the reference reloads them, and the claim starts from a reset of
# both clock domains, held for eight cycles. Both designs put each SRAM
# behind tools/sram_read_pins.py, so that they are compared at what each
# memory reads, not at data pins in cycles that don't write.
# Run r23 saw this end undecided (exit 2) within an hour: a listed miss.
GATED_BASE_COMMIT ?= df755fe5d805ccef398d94642a4b9a6b7c9c7f6b
GATED_MEMORIES ?= 9
EQUIV_GATED_DIR = $(BUILD_DIR)/equiv/$(EQUIV_NAME)_gated
EQUIV_GATED_WALL_S ?= 3600
# the reference's files, as the base commit's design file names them
GATED_BASE_JSON = designs/$(DESIGN_TOP).json

.PHONY: equiv-gated equiv-gated-cases

# $(call equiv_gated_inputs,folder,netlist): reference, candidate and job
define equiv_gated_inputs
rm -rf $(1)
mkdir -p $(1)/base $(1)/in
git archive $(GATED_BASE_COMMIT) | tar -x -C $(1)/base
$(MAKE) -C $(1)/base build/prase_che_l4_eco/rtl/.patched > $(1)/base.log 2>&1 \
  || { tail -n 30 $(1)/base.log; exit 1; }
cd $(1)/base && $(GATESYN) ref --top $(DESIGN_TOP) \
  $$(python3 -c 'import json, sys; print(" ".join("-I " + name for name in json.load(open(sys.argv[1]))["inc"]))' $(GATED_BASE_JSON)) \
  $(addprefix --lib ,$(abspath $(SLOW_LIBS))) --remove-port scan_out --findings ../ref.findings \
  -o ../words.v $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATED_BASE_JSON)) \
  > ../ref.log 2>&1 || { tail -n 30 ../ref.log; exit 1; }
$(YOSYS) -q -l $(1)/bits.log -p 'read_liberty -lib $(SLOW_LIBS); read_verilog -icells $(1)/words.v; \
  hierarchy -top $(DESIGN_TOP); simplemap t:$$*dff*; rename -wire -suffix _reg t:$$_DFF_??1_ t:$$_DFFE_??1?_; \
  dfflegalize -cell $$_DFF_?_ x -cell $$_DFF_??0_ x -cell $$_DFFE_??_ x -cell $$_DFFE_??0?_ x; \
  opt_clean; splitcells; opt_clean; splitcells; opt_clean; splitcells; opt_clean; \
  write_verilog -noattr -noexpr $(1)/bits.v'
python3 tools/sram_read_pins.py --memories $(GATED_MEMORIES) $(1)/bits.v $(1)/in/ref.v
$(DROP_PORT) scan_out $(2) $(1)/ports.v
python3 tools/sram_read_pins.py --memories $(GATED_MEMORIES) $(1)/ports.v $(1)/in/net.v
cp $(1)/words.v.boxes $(1)/in/ref.v.boxes
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
cp $(SLOW_LIBS) $(1)/in/
sed -e 's/@WALL@/$(EQUIV_GATED_WALL_S)/' -e 's/@THREADS@/$(THREADS)/' -e 's/@TOP@/$(DESIGN_TOP)/' \
  tools/equiv_gated.yaml.in > $(1)/job.yaml
endef

equiv-gated: $(SYNTH_NETLIST) tools/equiv_gated.yaml.in tools/sram_read_pins.py
	$(call equiv_gated_inputs,$(EQUIV_GATED_DIR),$(SYNTH_NETLIST))
	cd $$(realpath $(EQUIV_GATED_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; echo "equivalence exit $$status"; exit $$status

# The bad input: the same job with the memories compared at their own pins.
# The gated design holds the channel store's write data in cycles that don't
# write, so the check must find a difference there (exit 1); run r23 found
# it at A_DIN[32] in frame 908. The memory wrapper's own bad inputs (a
# wrong count, a netlist wrapped twice) must be refused.
equiv-gated-cases: $(SYNTH_NETLIST) tools/equiv_gated.yaml.in tools/sram_read_pins.py
	$(call equiv_gated_inputs,$(EQUIV_GATED_DIR)_pins,$(SYNTH_NETLIST))
	! python3 tools/sram_read_pins.py --memories $$(($(GATED_MEMORIES) - 1)) \
	  $(EQUIV_GATED_DIR)_pins/ports.v $(EQUIV_GATED_DIR)_pins/wrong.v
	! python3 tools/sram_read_pins.py --memories $(GATED_MEMORIES) \
	  $(EQUIV_GATED_DIR)_pins/in/net.v $(EQUIV_GATED_DIR)_pins/twice.v
	cp $(EQUIV_GATED_DIR)_pins/bits.v $(EQUIV_GATED_DIR)_pins/in/ref.v
	cp $(EQUIV_GATED_DIR)_pins/ports.v $(EQUIV_GATED_DIR)_pins/in/net.v
	cd $$(realpath $(EQUIV_GATED_DIR)_pins) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; echo "equivalence exit $$status"; \
	  if [ $$status -eq 1 ]; then echo "bad input found different: pass"; else echo "bad input not found different: FAIL"; exit 1; fi
