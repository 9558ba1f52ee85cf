# Top-level testbench runs outside the sign-off: one run on a given netlist,
# and runs on RTL copies with a planted fault of the table refusal or of
# revision 3

# make bench-netlist BENCH_NETLIST=path BENCH_RUN=name, and BENCH_ARGS for
# more plusargs (+max_failures=200 lists every failing check of a run)
BENCH_NETLIST ?= $(BUILD)/synth/sundial_chip.v
BENCH_RUN ?= bist_table
BENCH_ARGS ?=
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist

# Logs go to a folder named after the netlist's path under the part's
# build folder (synth, rev3_final, rev4_final), so that runs on two netlists
# keep apart.
BENCH_NETLIST_OUT := $(BENCH_NETLIST_DIR)/$(subst /,_,$(patsubst $(BUILD)/%,%,$(patsubst %/,%,$(dir $(BENCH_NETLIST)))))

.PHONY: bench-netlist refusal-faults errata-faults

# The bond pads carry no logic and have no simulation model.
$(BENCH_NETLIST_OUT)/netlist.v: $(BENCH_NETLIST)
	@test -s $< || { echo "FAIL bench on a netlist: no netlist $<"; exit 1; }
	mkdir -p $(@D)
	awk '/^ *bondpad_70x70 /{skip=1} skip{if (/;/) skip=0; next} {print}' $< > $@
	echo "$(abspath $<)" > $(@D)/source.txt

$(BENCH_NETLIST_OUT)/netlist.f: $(BENCH_NETLIST_OUT)/netlist.v
	printf '%s\n' $(CELL_MODELS) $< > $@

# The log stays in either case. The pass file is written only on a pass, so
# that a run that failed runs again.
$(BENCH_NETLIST_OUT)/%.pass: $(BENCH_NETLIST_OUT)/netlist.f $(BENCH_FILES) tools/hooks/netlist_sim.sh
	rm -f $@
	$(NETLIST_SIM) sundial_tb $< $(@D) $(@D)/$*.log $(BENCH_FILES) +test=$* $(BENCH_ARGS) > /dev/null; status=$$?; \
	  grep -m 30 '^BENCH FAIL' $(@D)/$*.log; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@D)/$*.log && ! grep -q '^BENCH FAIL' $(@D)/$*.log; then \
	    echo "PASS bench $*$(if $(BENCH_ARGS), $(BENCH_ARGS)) on $(BENCH_NETLIST)" | tee $@; \
	  else \
	    echo "FAIL bench $*$(if $(BENCH_ARGS), $(BENCH_ARGS)) on $(BENCH_NETLIST), exit $$status, log $(@D)/$*.log"; exit 1; \
	  fi

bench-netlist: $(BENCH_NETLIST_OUT)/$(BENCH_RUN).pass

# Planted faults of the table refusal. Each sed edits a copy of one RTL file,
# and the target passes only when the bist_table run fails on every copy and
# passes on the copy that no sed touched. Fields: sed case, edited module,
# and the outcome that the run must give.
REFUSAL_FAULT_DIR := $(BUILD)/refusal_faults
REFUSAL_FAULTS := \
  refusal_no_busy,sd_regfile,fail \
  refusal_no_starting,sd_regfile,fail \
  refusal_gate_hold,sd_gate_unit,fail
REFUSAL_SIM := sh tools/hooks/random_start_sim.sh $(SIM)

# One simulation of the runs $(2) on each copy: the unchanged RTL must pass,
# each planted fault must fail with a BENCH FAIL line, or pass where its
# third field says that no pin can show it. $(1) is the folder, $(3) the
# faults and $(4) the name of the kind in the closing line.
define planted_faults
	@missed=0; \
	for fault in unchanged,-,pass $(3); do \
	  set -- $$(echo $$fault | tr ',' ' '); \
	  dir=$(1)/$$1; \
	  rm -rf $$dir; mkdir -p $$dir/$(RTL_DIR); \
	  cp $(RTL_FILES) $$dir/$(RTL_DIR)/; \
	  if [ $$2 != - ]; then \
	    sed -f tests/cases/$$1.sed $(RTL_DIR)/$$2.sv > $$dir/$(RTL_DIR)/$$2.sv; \
	    if cmp -s $(RTL_DIR)/$$2.sv $$dir/$(RTL_DIR)/$$2.sv; then \
	      missed=$$((missed + 1)); echo "MISSED $$1: the sed changes nothing in $(RTL_DIR)/$$2.sv"; continue; \
	    fi; \
	  fi; \
	  printf '%s\n' $(CELL_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) > $$dir/files.f; \
	  $(REFUSAL_SIM) sundial_tb $$dir/files.f 1 $$dir/run.log +test=$(2) > /dev/null; status=$$?; \
	  passed=0; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$dir/run.log && ! grep -q '^BENCH FAIL' $$dir/run.log; then passed=1; fi; \
	  if [ $$2 = - ]; then \
	    if [ $$passed -eq 1 ]; then echo "PASS $(2) on the unchanged RTL"; \
	    else missed=$$((missed + 1)); echo "FAIL $(2) on the unchanged RTL, log $$dir/run.log"; fi; \
	  elif [ $$3 = pass ]; then \
	    if [ $$passed -eq 1 ]; then echo "UNSEEN $$1: the runs passed, as they must, since no pin shows it"; \
	    else missed=$$((missed + 1)); echo "FAIL $$1: the runs failed on a fault that no pin shows, log $$dir/run.log"; fi; \
	  elif [ $$passed -eq 1 ]; then \
	    missed=$$((missed + 1)); echo "MISSED $$1: the runs passed"; \
	  elif grep -q '^BENCH FAIL' $$dir/run.log; then \
	    echo "CAUGHT $$1: $$(grep -m 1 '^BENCH FAIL' $$dir/run.log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$1: the runs failed with no BENCH FAIL line, log $$dir/run.log"; \
	  fi; \
	done; \
	echo "$$missed of $(words x $(3)) $(4) runs went wrong"; \
	test $$missed -eq 0
endef

refusal-faults: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/refusal_*.sed) tools/hooks/random_start_sim.sh
	$(call planted_faults,$(REFUSAL_FAULT_DIR),bist_table,$(REFUSAL_FAULTS),refusal)

# Planted faults of revision 3's terms, with the four runs of revision 3 in
# one simulation, and the same fields. errata_store_read changes the store
# only in the two cycles after BIST_BUSY falls, when the macro and its output
# register both hold the zeros of the whole BIST, so no pin can show it and
# its copy must pass.
ERRATA_FAULT_DIR := $(BUILD)/errata_faults
ERRATA_RUNS := bist_spectrum,bist_lane,bist_trst,reset_table
ERRATA_FAULTS := \
  errata_spectrum_gate,sd_regfile,fail \
  errata_spectrum_flag,sd_regfile,fail \
  errata_lane_enabling,sundial_core,fail \
  errata_store_read,sd_spectrum_store,pass \
  errata_tap_reset,sd_clock_reset,fail \
  errata_core_reset,sd_clock_reset,fail \
  errata_hard_reset,sd_clock_reset,fail

errata-faults: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/errata_*.sed) tools/hooks/random_start_sim.sh
	$(call planted_faults,$(ERRATA_FAULT_DIR),$(ERRATA_RUNS),$(ERRATA_FAULTS),errata)

# Memory BIST with one stuck bit planted in a copy of the 512-column
# part's synthesized netlist (review C3): a bank 6 macro and spectrum macro 1.
# The tap run must read exactly that fail bit with +stuck_macro, and must
# fail on the same netlist without it. Fields: sed case, fail bit.
STUCK_FAULTS := bist_stuck_bank6,13 bist_stuck_spectrum1,19

.PHONY: bist-stuck-faults
bist-stuck-faults: $(BENCH_NETLIST_OUT)/netlist.f $(BENCH_FILES) tools/hooks/netlist_sim.sh
	@test "$(PART)" = 512 || { echo "FAIL bist-stuck-faults is for PART=512"; exit 1; }
	@for fault in $(STUCK_FAULTS); do \
	  set -- $$(echo $$fault | tr ',' ' '); \
	  sed -f tests/cases/$$1.sed $(BENCH_NETLIST_OUT)/netlist.v > $(BENCH_NETLIST_OUT)/$$1.v; \
	  if cmp -s $(BENCH_NETLIST_OUT)/netlist.v $(BENCH_NETLIST_OUT)/$$1.v; then echo "FAIL $$1: the sed matches nothing"; exit 1; fi; \
	  printf '%s\n' $(CELL_MODELS) $(BENCH_NETLIST_OUT)/$$1.v > $(BENCH_NETLIST_OUT)/$$1.f; \
	  $(NETLIST_SIM) sundial_tb $(BENCH_NETLIST_OUT)/$$1.f $(BENCH_NETLIST_OUT) $(BENCH_NETLIST_OUT)/$$1.log $(BENCH_FILES) +test=tap +stuck_macro=$$2 > /dev/null; \
	  if [ $$? -ne 0 ] || ! grep -q '^BENCH PASS' $(BENCH_NETLIST_OUT)/$$1.log || grep -q '^BENCH FAIL' $(BENCH_NETLIST_OUT)/$$1.log; then \
	    echo "FAIL $$1: the BIST did not read fail bit $$2 alone (log $(BENCH_NETLIST_OUT)/$$1.log)"; exit 1; fi; \
	  $(NETLIST_SIM) sundial_tb $(BENCH_NETLIST_OUT)/$$1.f $(BENCH_NETLIST_OUT) $(BENCH_NETLIST_OUT)/$$1_plain.log $(BENCH_FILES) +test=tap > /dev/null; \
	  if grep -q '^BENCH PASS' $(BENCH_NETLIST_OUT)/$$1_plain.log && ! grep -q '^BENCH FAIL' $(BENCH_NETLIST_OUT)/$$1_plain.log; then \
	    echo "FAIL $$1: the tap run passes without the stuck bit expected"; exit 1; fi; \
	  echo "PASS $$1: fail bit $$2 read alone, and the plain tap run fails on it"; \
	done
