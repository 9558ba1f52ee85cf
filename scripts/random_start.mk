# RTL runs of the power-up testbench from random start states

RANDOM_START_DIR ?= $(BUILD)/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8

# Every register of the chip starts random, the synchronizers' included.
RANDOM_START_PARTS := power_up_tb.dut
RANDOM_START_SIM := SIM_DEFINES="$(addprefix -D,$(SYNTH_DEFINES))" sh tools/hooks/random_start_sim.sh $(SIM)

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

# The power-up testbench in four states, every register starting at X
RANDOM_START_FOUR_STATE_LOG := $(RANDOM_START_DIR)/four_state.log

.PHONY: random-start-four-state

random-start-four-state: $(RANDOM_START_DIR)/files.f tools/hooks/random_start_sim.sh
	@if $(RANDOM_START_SIM) power_up_tb $(RANDOM_START_DIR)/files.f 1 $(RANDOM_START_FOUR_STATE_LOG) \
	   && grep -q '^BENCH PASS' $(RANDOM_START_FOUR_STATE_LOG) && ! grep -q '^BENCH FAIL' $(RANDOM_START_FOUR_STATE_LOG); then \
	  echo "PASS four-state power-up"; \
	else \
	  echo "FAIL four-state power-up, log $(RANDOM_START_FOUR_STATE_LOG)"; exit 1; \
	fi

# Planted faults for the assertions that wait for the first reset. Each sed
# edits a copy of one RTL file, and the whole chip starts random. A case
# passes only when its run fails on the named assertion after that reset.
# Fields: sed case, edited module, testbench, test, assertion.
RANDOM_START_FAULT_DIR := $(RANDOM_START_DIR)/faults
RANDOM_START_FAULTS := \
  assert_status_every_edge,sd_status,power_up_tb,-,status_two_cycle \
  assert_spectrum_read_stuck,sd_regfile,sundial_tb,frames,no_command_while_pending \
  assert_table_read_unanswered,sd_gate_unit,sundial_tb,host,read_answered_in_time \
  assert_drain_not_flagged,sd_frame_ctrl,sundial_tb,frames,done_only_while_draining \
  assert_swap_in_drain,sd_frame_ctrl,sundial_tb,host,swap_never_while_draining \
  assert_fitter_stays_running,sd_fitter,sundial_tb,frames,check_start_when_idle \
  assert_lane_queue_reset,sd_fitter_lane,sundial_tb,frames,check_queue_bounded \
  assert_lane_wait_short,sd_fitter_lane,sundial_tb,frames,check_read_answered \
  assert_bank_no_bypass,sd_hist_bank,sundial_tb,samebin,read_write_collision \
  assert_bank_drain_active,sd_hist_bank,sundial_tb,frames,drain_meets_event \
  assert_bank_ready_in_clear,sd_hist_bank,sundial_tb,samebin,increment_meets_clear \
  assert_bist_enable_early,sd_mbist_engine,sundial_tb,tap,bist_enable_idle \
  assert_table_request_held,sd_regfile,sundial_tb,frames,one_port_user

.PHONY: random-start-faults

random-start-faults: $(RTL_FILES) tb/power_up_tb.sv $(RANDOM_START_BENCH_FILES) tools/hooks/random_start_sim.sh
	@missed=0; \
	for fault in $(RANDOM_START_FAULTS); do \
	  set -- $$(echo $$fault | tr ',' ' '); \
	  dir=$(RANDOM_START_FAULT_DIR)/$$1; \
	  rm -rf $$dir; mkdir -p $$dir/$(RTL_DIR); \
	  cp $(RTL_FILES) $$dir/$(RTL_DIR)/; \
	  sed -f tests/cases/$$1.sed $(RTL_DIR)/$$2.sv > $$dir/$(RTL_DIR)/$$2.sv; \
	  if cmp -s $(RTL_DIR)/$$2.sv $$dir/$(RTL_DIR)/$$2.sv; then \
	    missed=$$((missed + 1)); echo "MISSED $$1: the sed changes nothing in $(RTL_DIR)/$$2.sv"; continue; \
	  fi; \
	  if [ $$3 = power_up_tb ]; then bench="tb/power_up_tb.sv"; args=""; \
	  else bench="$(RANDOM_START_BENCH_FILES)"; args="+test=$$4 +seed=1"; fi; \
	  printf '%s\n' $(CELL_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $$bench > $$dir/files.f; \
	  if $(RANDOM_START_SIM) $$3 $$dir/files.f 1 $$dir/run.log $$3.dut $$args > /dev/null; then \
	    missed=$$((missed + 1)); echo "MISSED $$1: the run passed"; \
	  elif grep -q "\.$$5\b\|$$5\.\|$$5 " $$dir/run.log; then \
	    echo "CAUGHT $$1 by $$5"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$1: the run failed, but not on $$5, log $$dir/run.log"; \
	  fi; \
	done; \
	echo "$$missed of $(words $(RANDOM_START_FAULTS)) planted faults went uncaught"; \
	test $$missed -eq 0
