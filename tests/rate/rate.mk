# Rate test: full windows whose Doppler rate spans its range, run on the RTL
# at two, four and six lanes, with the decided bits and out_snr judged
# against the channel that made the case (tests/cases/rate)

RATE_DIR = build/rate
RATE_CASE = tests/cases/rate
RATE_SOURCES = tests/rate/prase_che_rate_bench.svh
RATE_L6_RTL = $(filter-out rtl/prase_che_l4.sv,$(BENCH_L4_RTL)) rtl/prase_row_gearbox_wide.sv rtl/prase_posterior_store_wide.sv \
  rtl/prase_output_wide.sv rtl/prase_che_l6.sv

.PHONY: rate-check rate-check-2 rate-check-4 rate-check-6

# $(call rate_build,top module,sources)
define rate_build
	mkdir -p $(@D)
	$(VERILATOR) $(BENCH_FLAGS) -Itests/rate $(2) $(BENCH_MODELS) tests/rate/$(1).sv --top-module $(1) \
	  -Mdir $(@D)/obj -o ../$(@F) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
endef

# $(call rate_run,binary,lanes): runs the case, compared with the model's
# outputs, and judges the dump against the channel
define rate_run
	@mkdir -p $(RATE_DIR)/$(2)/dump; log=$(RATE_DIR)/$(2)/run.log; status=0; \
	$(1) +cases=$(RATE_CASE)/ +dump=$(RATE_DIR)/$(2)/dump/ +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -E '^run rate|fault|mismatch' $$log | sed 's/^/  /'; \
	[ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "rate test at $(2) lanes: the run failed or did not finish, log $$log"; status=1; }; \
	$(PYTHON) tests/rate/judge_rate.py $(RATE_CASE) $(RATE_DIR)/$(2)/dump | tee $(RATE_DIR)/$(2)/judge.log; \
	[ "$$(tail -n 1 $(RATE_DIR)/$(2)/judge.log)" = "RATE PASS" ] || status=1; \
	exit $$status
endef

$(RATE_DIR)/2/prase_che_rate_tb: $(RATE_SOURCES) tests/rate/prase_che_rate_tb.sv $(BENCH_RTL) $(BENCH_HEADERS) $(BENCH_MODELS)
	$(call rate_build,prase_che_rate_tb,$(BENCH_RTL))

$(RATE_DIR)/4/prase_che_l4_rate_tb: $(RATE_SOURCES) tests/rate/prase_che_l4_rate_tb.sv $(BENCH_L4_RTL) $(BENCH_HEADERS) \
  $(BENCH_MODELS)
	$(call rate_build,prase_che_l4_rate_tb,$(BENCH_L4_RTL))

$(RATE_DIR)/6/prase_che_l6_rate_tb: $(RATE_SOURCES) tests/rate/prase_che_l6_rate_tb.sv $(RATE_L6_RTL) $(BENCH_HEADERS) \
  $(BENCH_MODELS)
	$(call rate_build,prase_che_l6_rate_tb,$(RATE_L6_RTL))

rate-check-2: $(RATE_DIR)/2/prase_che_rate_tb
	$(call rate_run,$<,2)

rate-check-4: $(RATE_DIR)/4/prase_che_l4_rate_tb
	$(call rate_run,$<,4)

rate-check-6: $(RATE_DIR)/6/prase_che_l6_rate_tb
	$(call rate_run,$<,6)

rate-check:
	$(PYTHON) model/prase_model.py $(RATE_CASE)
	$(MAKE) rate-check-2 rate-check-4 rate-check-6
