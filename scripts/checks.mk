# The project's own checks on the chip netlist

CHECK_DIR ?= $(BUILD)/checks
PART_MACROS ?= 11
FAULT_DIR := $(CHECK_DIR)/faults

# The final netlist once the flow writes it, else the routed or the placed one.
CHECK_NETLIST ?= $(firstword $(wildcard $(RELEASE_DIR)/sundial_chip.v $(BUILD)/final/sundial_chip.v $(BUILD)/route/sundial_chip.v) $(BUILD)/place/sundial_chip.v)

# Kit models for the simulator: cells, pads and the three SRAMs with their cores
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/verilog/$(master).v)
NETLIST_SIM := SIM_DEFINES="$(addprefix -D,$(SYNTH_DEFINES))" sh tools/hooks/netlist_sim.sh $(SIM)

.PHONY: checks check-clock-gates check-xprop check-scan check-boundary check-mbist check-power \
        check-macro-enables check-utilization check-faults

# The checks read the netlist as it stands and never rebuild the layout. The
# copy changes only with the netlist, so that only then every check runs
# again. The bond pads carry no logic and have no simulation model.
$(CHECK_DIR)/netlist.v: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_NETLIST) || { echo "FAIL netlist checks: no netlist $(CHECK_NETLIST)"; exit 1; }
	@awk '/^ *bondpad_70x70 /{skip=1} skip{if (/;/) skip=0; next} {print}' $(CHECK_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "netlist checks read $(CHECK_NETLIST)"; fi

$(CHECK_DIR)/netlist.f: $(CHECK_DIR)/netlist.v
	printf '%s\n' $(CELL_MODELS) $< > $@

# Each check prints PASS or FAIL with its figure. Its result file is written
# only on a pass, so that a check that failed runs again.

# clock gating
$(CHECK_DIR)/clock_gates.txt: $(CHECK_DIR)/netlist.v scripts/clock_gates.py scripts/netlist.py
	python3 -B scripts/clock_gates.py $< > $@.new; status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

check-clock-gates: $(CHECK_DIR)/clock_gates.txt

# control pins after reset, from all X
$(CHECK_DIR)/xcheck/xcheck_probes.svh: $(CHECK_DIR)/netlist.v scripts/xcheck_probes.py scripts/netlist.py
	mkdir -p $(@D)
	python3 -B scripts/xcheck_probes.py $< --macros $(PART_MACROS) --output $@

$(CHECK_DIR)/xcheck.log: $(CHECK_DIR)/netlist.f $(CHECK_DIR)/xcheck/xcheck_probes.svh scripts/xcheck_tb.sv tools/hooks/netlist_sim.sh
	$(NETLIST_SIM) xcheck_tb $< $(CHECK_DIR)/xcheck $@.new scripts/xcheck_tb.sv || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

check-xprop: $(CHECK_DIR)/xcheck.log

# scan chains: lengths traced in the netlist, then shifted at 25 MHz
$(CHECK_DIR)/scan_chains.txt: $(CHECK_DIR)/netlist.v scripts/scan_chains.py scripts/netlist.py
	python3 -B scripts/scan_chains.py $< --plusargs $(CHECK_DIR)/scan_chains.args > $@.new; status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

$(CHECK_DIR)/scan.log: $(CHECK_DIR)/netlist.f $(CHECK_DIR)/scan_chains.txt scripts/scan_tb.sv tools/hooks/netlist_sim.sh
	$(NETLIST_SIM) scan_tb $< $(CHECK_DIR) $@.new scripts/scan_tb.sv $$(cat $(CHECK_DIR)/scan_chains.args) \
	  || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

check-scan: $(CHECK_DIR)/scan.log

# TAP: boundary scan and memory BIST. The testbench takes the register order,
# opcodes and IDCODE from the BSDL (scripts/tap.mk).
TAP_DIR := $(CHECK_DIR)/tap

$(CHECK_DIR)/boundary.log $(CHECK_DIR)/mbist.log: $(CHECK_DIR)/%.log: $(CHECK_DIR)/netlist.f $(TAP_DIR)/bsdl.svh scripts/tap_tb.sv tools/hooks/netlist_sim.sh
	$(NETLIST_SIM) tap_tb $< $(TAP_DIR) $@.new scripts/tap_tb.sv +test=$* || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

check-boundary: $(CHECK_DIR)/boundary.log
check-mbist: $(CHECK_DIR)/mbist.log

# Power: the bench runs once on the netlist for its window and once more
# with the activity dumped over that window, which sta then reads.
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
CHECK_DEF ?= $(firstword $(wildcard $(RELEASE_DIR)/sundial_chip.def $(BUILD)/final/sundial_chip.def $(BUILD)/route/sundial_chip.def) $(BUILD)/place/sundial_chip.def)
# The typical hand-off SPEF is extracted as sign-off extracts. Without it
# the power script extracts the routed layout itself, which read 60% of
# the switching power (runs/power_4.rst).
CHECK_SPEF ?= $(wildcard $(BUILD)/views/sundial_chip_typ.spef)
POWER_DIR := $(CHECK_DIR)/power
window_workload := full_load_start_ns full_load_end_ns
window_idle := idle_start_ns idle_end_ns
window_partial := partial_start_ns partial_end_ns

$(POWER_DIR)/bench_%.log: $(CHECK_DIR)/netlist.f $(BENCH_FILES) tools/hooks/netlist_sim.sh
	mkdir -p $(@D)
	$(NETLIST_SIM) sundial_tb $< $(CHECK_DIR) $@.new $(BENCH_FILES) +test=$* $(CHECK_PLUSARGS) || { tail -n 20 $@.new; exit 1; }
	grep -q '^BENCH PASS' $@.new || { echo "the $* run fails on the netlist"; exit 1; }
	mv $@.new $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/bench_%.log scripts/power_dump.sv scripts/vcd_ids.py
	start=$$(sed -n 's/^FIGURE $(word 1,$(window_$*)) //p' $<); \
	end=$$(sed -n 's/^FIGURE $(word 2,$(window_$*)) //p' $<); \
	test -n "$$start" -a -n "$$end" || { echo "no FIGURE $(window_$*) in $<"; exit 1; }; \
	$(NETLIST_SIM) power_dump $(CHECK_DIR)/netlist.f $(CHECK_DIR) $(POWER_DIR)/dump_$*.log $(BENCH_FILES) scripts/power_dump.sv \
	  +test=$* $(CHECK_PLUSARGS) +dump_from_ns=$$start +dump_to_ns=$$end +dump_file=$@.new || { tail -n 20 $(POWER_DIR)/dump_$*.log; exit 1; }
	python3 -B scripts/vcd_ids.py $@.new
	mv $@.new $@

$(CHECK_DIR)/layout.stamp: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_DEF) || { echo "FAIL netlist checks: no layout $(CHECK_DEF)"; exit 1; }
	@ls -l --time-style=full-iso $(CHECK_DEF) $(CHECK_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.vcd $(CHECK_DIR)/layout.stamp scripts/power.tcl flow/views_read.tcl $(SDC_DIR)/func.sdc
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SDC=$(SDC_DIR)/func.sdc POWER_VCD=$< POWER_SCOPE=power_dump/bench/dut POWER_REPORT=$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/power.tcl > $(POWER_DIR)/power_$*.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/power_$*.log; exit 1; }
	mv $@.new $@

# Split of the three windows by unit and by clock gate, for the run records.
# It has no limit, so it is not one of the checks.
$(POWER_DIR)/%.cells: $(POWER_DIR)/%.vcd $(CHECK_DIR)/layout.stamp scripts/power_cells.tcl scripts/power.tcl
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SDC=$(SDC_DIR)/func.sdc POWER_VCD=$< POWER_SCOPE=power_dump/bench/dut \
	  POWER_REPORT=$(POWER_DIR)/cells_$*.rpt POWER_CELLS=$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/power_cells.tcl > $(POWER_DIR)/cells_$*.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/cells_$*.log; exit 1; }
	mv $@.new $@

$(CHECK_DIR)/power_units.txt: $(foreach run,idle partial workload,$(POWER_DIR)/$(run).cells) scripts/power_units.py scripts/netlist.py
	python3 -B scripts/power_units.py $(CHECK_DIR)/netlist.v --window idle $(POWER_DIR)/idle.cells \
	  --window partial $(POWER_DIR)/partial.cells --window full $(POWER_DIR)/workload.cells > $@.new
	mv $@.new $@
	cat $@

.PHONY: power-units
power-units: $(CHECK_DIR)/power_units.txt

# make would delete these as intermediates of the power reports
.SECONDARY: $(foreach run,workload idle partial,$(POWER_DIR)/bench_$(run).log $(POWER_DIR)/$(run).vcd)

POWER_ARGUMENTS = --full $(POWER_DIR)/workload.rpt $(POWER_DIR)/bench_workload.log $(window_workload) \
                  --idle $(POWER_DIR)/idle.rpt $(POWER_DIR)/bench_idle.log $(window_idle) \
                  --partial $(POWER_DIR)/partial.rpt $(POWER_DIR)/bench_partial.log $(window_partial)

$(CHECK_DIR)/power.txt: $(POWER_DIR)/workload.rpt $(POWER_DIR)/idle.rpt $(POWER_DIR)/partial.rpt scripts/power_ratios.py
	python3 -B scripts/power_ratios.py $(POWER_ARGUMENTS) > $@.new; status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

check-power: $(CHECK_DIR)/power.txt

# The partial-load run masks banks 2 and 3 (BANK_MASK 0xC), on the
# 512-column part banks 4 to 7 (0xF0).
MASKED_BANKS ?= 2 3
MACRO_COLUMNS ?= 256
$(CHECK_DIR)/macro_enables.txt: $(POWER_DIR)/idle.vcd $(POWER_DIR)/partial.vcd scripts/macro_enables.py
	python3 -B scripts/macro_enables.py --columns $(MACRO_COLUMNS) --idle $(POWER_DIR)/idle.vcd --partial $(POWER_DIR)/partial.vcd --masked $(MASKED_BANKS) > $@.new; \
	  status=$$?; cat $@.new; test $$status -eq 0
	mv $@.new $@

check-macro-enables: $(CHECK_DIR)/macro_enables.txt

# Utilization over the core less the keep-out, from the floorplan check: the
# netlist that enters placement is held to the target, and the layout that
# the checks read is reported beside it. The other items are the floorplan
# target's, so they are only counted here.
START_DEF ?= $(BUILD)/grid/sundial_chip.def

$(CHECK_DIR)/floorplan.txt: $(CHECK_DIR)/layout.stamp scripts/check_floorplan.py $(RTL_DIR)/sundial_chip.sv flow/setup.tcl flow/grid.tcl
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) --rtl $(RTL_DIR)/sundial_chip.sv --def $(CHECK_DEF) --start-def $(START_DEF) --report $@.new > /dev/null; \
	  grep -E '^(PASS|FAIL) utilization|utilization of this layout' $@.new || echo "FAIL utilization: no utilization line in $@.new"; \
	  others=$$(grep -v utilization $@.new | grep -c '^FAIL'); \
	  test $$others -eq 0 || echo "note: $$others other floorplan items fail, listed in $@.new"; \
	  grep -q '^PASS utilization' $@.new
	mv $@.new $@

check-utilization: $(CHECK_DIR)/floorplan.txt

# every check, each on its own
CHECKS := check-clock-gates check-xprop check-scan check-boundary check-mbist check-power check-macro-enables check-utilization

checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "$$failed of $(words $(CHECKS)) netlist checks failed"; \
	test $$failed -eq 0

# Each check must fail on its planted fault. A netlist fault is an edit of a
# copy of the netlist, which must change it.
define netlist_fault
	mkdir -p $(FAULT_DIR)
	sed -f tests/cases/$(1).sed $(CHECK_DIR)/netlist.v > $(FAULT_DIR)/$(1).v
	! cmp -s $(CHECK_DIR)/netlist.v $(FAULT_DIR)/$(1).v || { echo "$(1): the edit matches nothing"; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(FAULT_DIR)/$(1).v > $(FAULT_DIR)/$(1).f
endef

define expect_fail
	@grep -q '^FAIL $(2)' $(1) || { echo "not caught: no FAIL $(2) in $(1)"; exit 1; }
	@echo "caught: $$(grep -m1 '^FAIL $(2)' $(1))"
endef

.PHONY: check-clock-gates-fault check-xprop-fault check-scan-fault check-boundary-fault check-mbist-fault \
        check-power-fault check-macro-enables-fault

check-clock-gates-fault: tests/cases/clock_gates_ungated.v scripts/clock_gates.py scripts/netlist.py
	mkdir -p $(FAULT_DIR)
	! python3 -B scripts/clock_gates.py $< > $(FAULT_DIR)/clock_gates.txt
	$(call expect_fail,$(FAULT_DIR)/clock_gates.txt,clock-gate share)

check-xprop-fault: $(CHECK_DIR)/netlist.v $(CHECK_DIR)/xcheck/xcheck_probes.svh tests/cases/xcheck_phase_unreset.sed scripts/xcheck_tb.sv
	$(call netlist_fault,xcheck_phase_unreset)
	! $(NETLIST_SIM) xcheck_tb $(FAULT_DIR)/xcheck_phase_unreset.f $(CHECK_DIR)/xcheck $(FAULT_DIR)/xcheck.log scripts/xcheck_tb.sv
	$(call expect_fail,$(FAULT_DIR)/xcheck.log,X check)

check-scan-fault: $(CHECK_DIR)/netlist.v $(CHECK_DIR)/scan_chains.txt tests/cases/scan_broken_chain.sed scripts/scan_tb.sv
	$(call netlist_fault,scan_broken_chain)
	! python3 -B scripts/scan_chains.py $(FAULT_DIR)/scan_broken_chain.v > $(FAULT_DIR)/scan_chains.txt
	$(call expect_fail,$(FAULT_DIR)/scan_chains.txt,scan chain)
	! $(NETLIST_SIM) scan_tb $(FAULT_DIR)/scan_broken_chain.f $(CHECK_DIR) $(FAULT_DIR)/scan.log scripts/scan_tb.sv \
	  $$(cat $(CHECK_DIR)/scan_chains.args)
	$(call expect_fail,$(FAULT_DIR)/scan.log,scan shift)

check-boundary-fault: $(CHECK_DIR)/netlist.v $(TAP_DIR)/bsdl.svh tests/cases/boundary_swapped_pins.sed scripts/tap_tb.sv
	$(call netlist_fault,boundary_swapped_pins)
	! $(NETLIST_SIM) tap_tb $(FAULT_DIR)/boundary_swapped_pins.f $(TAP_DIR) $(FAULT_DIR)/boundary.log scripts/tap_tb.sv +test=boundary
	$(call expect_fail,$(FAULT_DIR)/boundary.log,boundary scan)

check-mbist-fault: $(CHECK_DIR)/netlist.v $(TAP_DIR)/bsdl.svh tests/cases/mbist_stuck_bit.sed scripts/tap_tb.sv
	$(call netlist_fault,mbist_stuck_bit)
	! $(NETLIST_SIM) tap_tb $(FAULT_DIR)/mbist_stuck_bit.f $(TAP_DIR) $(FAULT_DIR)/mbist.log scripts/tap_tb.sv +test=mbist
	$(call expect_fail,$(FAULT_DIR)/mbist.log,memory BIST)

# The idle report stands for a core whose clock is left running ungated.
check-power-fault: tests/cases/power_full.rpt tests/cases/power_idle_high.rpt tests/cases/power_bench.log scripts/power_ratios.py
	mkdir -p $(FAULT_DIR)
	! python3 -B scripts/power_ratios.py --full tests/cases/power_full.rpt tests/cases/power_bench.log $(window_workload) \
	  --idle tests/cases/power_idle_high.rpt tests/cases/power_bench.log $(window_idle) \
	  --partial tests/cases/power_full.rpt tests/cases/power_bench.log $(window_partial) > $(FAULT_DIR)/power.txt
	$(call expect_fail,$(FAULT_DIR)/power.txt,power idle/full)
	$(call expect_fail,$(FAULT_DIR)/power.txt,power partial/full)

check-macro-enables-fault: tests/cases/macro_enables_bad.vcd scripts/macro_enables.py
	mkdir -p $(FAULT_DIR)
	! python3 -B scripts/macro_enables.py --idle $< --partial $< --masked 2 3 > $(FAULT_DIR)/macro_enables.txt
	$(call expect_fail,$(FAULT_DIR)/macro_enables.txt,macro enables idle)
	$(call expect_fail,$(FAULT_DIR)/macro_enables.txt,macro enables partial)

CHECK_FAULTS := check-clock-gates-fault check-xprop-fault check-scan-fault check-boundary-fault check-mbist-fault \
                check-power-fault check-macro-enables-fault

check-faults:
	@failed=0; \
	for check in $(CHECK_FAULTS); do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "$$failed of $(words $(CHECK_FAULTS)) planted faults went uncaught"; \
	test $$failed -eq 0
