# RTL runs of the power-up testbench from random start states

RANDOM_START_DIR ?= build/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8

# Every register of the chip starts random, the synchronizers' included.
RANDOM_START_PARTS := power_up_tb.dut
RANDOM_START_SIM := sh tools/hooks/random_start_sim.sh $(SIM)

$(RANDOM_START_DIR)/files.f: $(RTL_FILES) tb/power_up_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) tb/power_up_tb.sv > $@

# The top-level testbench's resets and tap runs with the whole chip starting
# random. They write the skew tables long after the first reset, at the first
# edges that the lane clocks take after it.
RANDOM_START_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
RANDOM_START_BENCH_TESTS := resets tap
RANDOM_START_BENCH_PARTS := sundial_tb.dut

$(RANDOM_START_DIR)/bench.f: $(RTL_FILES) $(RANDOM_START_BENCH_FILES) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(RTL_FILES) $(RANDOM_START_BENCH_FILES) > $@

.PHONY: random-start

random-start: $(RANDOM_START_DIR)/files.f $(RANDOM_START_DIR)/bench.f tools/hooks/random_start_sim.sh
	@failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_DIR)/seed_$$seed.log; \
	  if $(RANDOM_START_SIM) power_up_tb $(RANDOM_START_DIR)/files.f $$seed $$log $(RANDOM_START_PARTS) \
	     && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS random start seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL random start seed $$seed, log $$log"; \
	  fi; \
	  for test in $(RANDOM_START_BENCH_TESTS); do \
	    log=$(RANDOM_START_DIR)/$${test}_seed_$$seed.log; \
	    if $(RANDOM_START_SIM) sundial_tb $(RANDOM_START_DIR)/bench.f $$seed $$log $(RANDOM_START_BENCH_PARTS) \
	         +test=$$test +seed=$$seed \
	       && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "PASS random start $$test seed $$seed"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL random start $$test seed $$seed, log $$log"; \
	    fi; \
	  done; \
	done; \
	echo "$$failed of $$(( $(words $(RANDOM_START_SEEDS)) * $(words x $(RANDOM_START_BENCH_TESTS)) )) random starts failed"; \
	test $$failed -eq 0

