# Top-level testbench runs outside the sign-off: one run on a given netlist

# make bench-netlist BENCH_NETLIST=path BENCH_RUN=name, and BENCH_ARGS for
# more plusargs (+max_failures=200 lists every failing check of a run)
BENCH_NETLIST ?= build/synth/sundial_chip.v
BENCH_RUN ?= bist_table
BENCH_ARGS ?=
BENCH_NETLIST_DIR ?= build/bench_netlist

# Logs go to a folder named after the netlist's own folder (synth,
# rev1_candidate), so that runs on two netlists keep apart.
BENCH_NETLIST_OUT := $(BENCH_NETLIST_DIR)/$(notdir $(patsubst %/,%,$(dir $(abspath $(BENCH_NETLIST)))))

.PHONY: bench-netlist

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
