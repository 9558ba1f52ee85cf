# Top-level testbench runs outside the sign-off: one run on a given netlist,
# and the bist_table run on RTL copies with a planted refusal fault

# make bench-netlist BENCH_NETLIST=path BENCH_RUN=name, and BENCH_ARGS for
# more plusargs (+max_failures=200 lists every failing check of a run)
BENCH_NETLIST ?= $(BUILD)/synth/sundial_chip.v
BENCH_RUN ?= bist_table
BENCH_ARGS ?=
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist

# Logs go to a folder named after the netlist's own folder (synth,
# rev1_candidate), so that runs on two netlists keep apart.
BENCH_NETLIST_OUT := $(BENCH_NETLIST_DIR)/$(notdir $(patsubst %/,%,$(dir $(abspath $(BENCH_NETLIST)))))

.PHONY: bench-netlist refusal-faults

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
# passes on the copy that no sed touched. Fields: sed case, edited module.
REFUSAL_FAULT_DIR := $(BUILD)/refusal_faults
REFUSAL_FAULTS := \
  refusal_no_busy,sd_regfile \
  refusal_no_starting,sd_regfile \
  refusal_gate_hold,sd_gate_unit
REFUSAL_SIM := sh tools/hooks/random_start_sim.sh $(SIM)

refusal-faults: $(RTL_FILES) $(BENCH_FILES) $(wildcard tests/cases/refusal_*.sed) tools/hooks/random_start_sim.sh
	@missed=0; \
	for fault in unchanged,- $(REFUSAL_FAULTS); do \
	  set -- $$(echo $$fault | tr ',' ' '); \
	  dir=$(REFUSAL_FAULT_DIR)/$$1; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp $(RTL_FILES) $$dir/rtl/; \
	  if [ $$2 != - ]; then \
	    sed -f tests/cases/$$1.sed rtl/$$2.sv > $$dir/rtl/$$2.sv; \
	    if cmp -s rtl/$$2.sv $$dir/rtl/$$2.sv; then \
	      missed=$$((missed + 1)); echo "MISSED $$1: the sed changes nothing in rtl/$$2.sv"; continue; \
	    fi; \
	  fi; \
	  printf '%s\n' $(CELL_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) > $$dir/files.f; \
	  $(REFUSAL_SIM) sundial_tb $$dir/files.f 1 $$dir/run.log +test=bist_table > /dev/null; status=$$?; \
	  passed=0; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$dir/run.log && ! grep -q '^BENCH FAIL' $$dir/run.log; then passed=1; fi; \
	  if [ $$2 = - ]; then \
	    if [ $$passed -eq 1 ]; then echo "PASS bist_table on the unchanged RTL"; \
	    else missed=$$((missed + 1)); echo "FAIL bist_table on the unchanged RTL, log $$dir/run.log"; fi; \
	  elif [ $$passed -eq 1 ]; then \
	    missed=$$((missed + 1)); echo "MISSED $$1: the run passed"; \
	  elif grep -q '^BENCH FAIL' $$dir/run.log; then \
	    echo "CAUGHT $$1: $$(grep -m 1 '^BENCH FAIL' $$dir/run.log)"; \
	  else \
	    missed=$$((missed + 1)); echo "MISSED $$1: the run failed with no BENCH FAIL line, log $$dir/run.log"; \
	  fi; \
	done; \
	echo "$$missed of $(words x $(REFUSAL_FAULTS)) refusal runs went wrong"; \
	test $$missed -eq 0
