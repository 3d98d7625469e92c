# Equivalence of a netlist of the flow with the RTL, register by register

YOSYS ?= yosys

EQUIV_RTL_DIR = $(BUILD_DIR)/equiv/$(EQUIV_NAME)_rtl
EQUIV_RTL_CASES = tests/cases/equiv
EQUIV_RTL_CASE_DIR = $(BUILD_DIR)/equiv/rtl_cases

.PHONY: equiv-rtl equiv-rtl-cases

# The reference names its registers as synthesis does, but a one-to-one
# pairing fails on two differences. Synthesis removes register bits on
# which no output depends, and builds a register that resets to 1 from a
# flip-flop with a clear pin that stores the complement. The checker pairs a
# complement only under plain controls, which the test multiplexer of the
# reset synchronizer rules out. So Yosys does both to the reference: it cuts
# the flip-flops into bits, puts inverters at D and Q of those that reset to
# 1, and removes the unread bits with the logic that feeds only them. The
# reference's behaviour at its ports and macro pins stays as it was.
# A flip-flop that resets to 1 is named after its output before it is
# inverted, since the inverter takes that output over. With one register
# unnamed the checker pairs every register by behaviour, which left the
# second stepping's ECO netlist undecided.
# $(call equiv_rtl_inputs,folder): reference, libraries, hints and job
define equiv_rtl_inputs
rm -rf $(1)
mkdir -p $(1)/in
$(GATESYN) ref $(REF_OPTIONS) $(addprefix --lib ,$(SLOW_LIBS)) \
  --remove-port scan_out --findings $(1)/ref.findings \
  -o $(1)/words.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
  || { tail -n 30 $(1)/ref.log; exit 1; }
$(YOSYS) -q -l $(1)/bits.log -p 'read_liberty -lib $(SLOW_LIBS); read_verilog -icells $(1)/words.v; \
  hierarchy -top $(DESIGN_TOP); simplemap t:$$*dff*; rename -wire -suffix _reg t:$$_DFF_??1_ t:$$_DFFE_??1?_; \
  dfflegalize -cell $$_DFF_?_ x -cell $$_DFF_??0_ x -cell $$_DFFE_??_ x -cell $$_DFFE_??0?_ x; \
  opt_clean; splitcells; opt_clean; splitcells; opt_clean; splitcells; opt_clean; \
  write_verilog -noattr -noexpr $(1)/in/ref.v'
cp $(1)/words.v.boxes $(1)/in/ref.v.boxes
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
cp $(SLOW_LIBS) $(1)/in/
sed -e 's/@WALL@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(THREADS)/' -e 's/@TOP@/$(DESIGN_TOP)/' \
  tools/equiv_rtl.yaml.in > $(1)/job.yaml
endef

equiv-rtl: $(NETLIST) $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_SOURCES) tools/equiv_rtl.yaml.in
	$(call equiv_rtl_inputs,$(EQUIV_RTL_DIR))
	$(DROP_PORT) scan_out $(NETLIST) $(EQUIV_RTL_DIR)/in/net.v
	cd $$(realpath $(EQUIV_RTL_DIR)) && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 3 equiv.log; echo "equivalence exit $$status"; exit $$status

# Each case breaks one register in a copy of the synthesized netlist. A case
# that expects a difference passes on exit 1 alone. Faults that the checker
# only refuses without a trace (exit 2) are kept as cases that expect a
# refusal: they pass on exit 1 or 2, are printed as misses, and fail on 0.
equiv-rtl-cases: $(SYNTH_NETLIST) $(DESIGN_JSON) $(RTL_SOURCES) tools/equiv_rtl.yaml.in tools/break_netlist.py
	$(call equiv_rtl_inputs,$(EQUIV_RTL_CASE_DIR)/reference)
	@status=0; for case in $(EQUIV_RTL_CASES)/*.txt; do \
	  name=$$(basename $$case .txt); scratch=$(EQUIV_RTL_CASE_DIR)/$$name; \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  rm -rf $$scratch; cp -r $(EQUIV_RTL_CASE_DIR)/reference $$scratch; \
	  python3 tools/break_netlist.py $$case $(SYNTH_NETLIST) $(EQUIV_RTL_CASE_DIR)/$$name.v \
	    && $(DROP_PORT) scan_out $(EQUIV_RTL_CASE_DIR)/$$name.v $$scratch/in/net.v \
	    || { echo "$$name: fault not applied"; status=1; continue; }; \
	  (cd $$(realpath $$scratch) && $(EQCHECK) --config job.yaml > equiv.log 2>&1); result=$$?; \
	  grep -h 'Verdict' $$scratch/equiv.log; \
	  if [ $$result -eq 1 ]; then echo "$$name: difference found (exit 1)"; \
	  elif [ $$result -eq 2 ] && [ "$$expect" = refusal ]; then \
	    echo "$$name: MISS, refused without a difference (exit 2)"; \
	  else echo "$$name: FAILED, exit $$result where $$expect was due, log $$scratch/equiv.log"; status=1; fi; \
	done; exit $$status
