# The bench's DONE check at the clk edge, which looks inside the design and
# so runs only with SUNDIAL_RESULT_PROBE, outside the sign-off: the list of
# BIST runs on the design's RTL, and the same on revision 3's RTL, where
# DONE rises with BUSY and PASS and the check must fail.

RESULT_PROBE_DIR ?= $(BUILD)/result_probe
RESULT_PROBE_TESTS := +test=bist_table,bist_spectrum,bist_lane,bist_trst,reset_table,bist_swap
RESULT_PROBE_SIM := SIM_DEFINES="$(addprefix -D,$(SYNTH_DEFINES) SUNDIAL_RESULT_PROBE)" sh tools/hooks/random_start_sim.sh $(SIM)

$(RESULT_PROBE_DIR)/files.f: $(RTL_FILES) $(RANDOM_START_BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(RANDOM_START_BENCH_FILES) > $@

$(RESULT_PROBE_DIR)/revision3.f: $(REV3_RTL_FILES) $(RANDOM_START_BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(REV3_RTL_FILES) $(RANDOM_START_BENCH_FILES) > $@

.PHONY: result-probe result-probe-fault

result-probe: $(RESULT_PROBE_DIR)/files.f tools/hooks/random_start_sim.sh
	@log=$(RESULT_PROBE_DIR)/bist.log; \
	$(RESULT_PROBE_SIM) sundial_tb $< 1 $$log sundial_tb.dut $(RESULT_PROBE_TESTS) +seed=1; \
	grep -h "DONE rises seen" $$log; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log && grep -q "DONE rises seen at the clk edge: [1-9]" $$log; then \
	  echo "PASS DONE check at the clk edge"; \
	else \
	  echo "FAIL DONE check at the clk edge, log $$log"; exit 1; \
	fi

# revision 3's RTL of the 256-column parts, which raises DONE with the verdict
result-probe-fault: $(RESULT_PROBE_DIR)/revision3.f tools/hooks/random_start_sim.sh
	@log=$(RESULT_PROBE_DIR)/revision3.log; \
	$(RESULT_PROBE_SIM) sundial_tb $< 1 $$log sundial_tb.dut +test=bist_table +seed=1 +max_failures=200 > /dev/null; \
	if grep -q "^BENCH FAIL.*DONE rose at edge" $$log; then \
	  echo "caught: $$(grep -m 1 '^BENCH FAIL.*DONE rose at edge' $$log)"; \
	else \
	  echo "FAIL revision 3's RTL passed the DONE check, log $$log"; exit 1; \
	fi
