# Power and IR reports of the final layout, for the hand-off

REPORT_DIR := $(CHECK_DIR)/reports

# Power of the three bench windows. It reuses the power check's activity and
# reads the hand-off SPEF at the typical corner, which is what the sign-off
# reads too. Without it the power script extracts in the router, and that
# gives 60% of the switching power (runs/power_4.rst).
REPORT_SPEF ?= $(BUILD)/views/sundial_chip_typ.spef

$(REPORT_DIR)/spef.stamp: FORCE
	@mkdir -p $(@D)
	@test -s $(REPORT_SPEF) || { echo "FAIL power report: no SPEF $(REPORT_SPEF), run make views"; exit 1; }
	@ls -l --time-style=full-iso $(REPORT_SPEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REPORT_DIR)/%.rpt: $(POWER_DIR)/%.vcd $(CHECK_DIR)/layout.stamp $(REPORT_DIR)/spef.stamp scripts/power.tcl flow/views_read.tcl $(SDC_DIR)/func.sdc
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(REPORT_SPEF) POWER_SDC=$(SDC_DIR)/func.sdc POWER_VCD=$< POWER_SCOPE=power_dump/bench/dut POWER_REPORT=$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/power.tcl > $(REPORT_DIR)/power_$*.log 2>&1 \
	  || { tail -n 20 $(REPORT_DIR)/power_$*.log; exit 1; }
	mv $@.new $@

SIGNOFF_REPORT := $(SIGNOFF_OUT)/report.json

$(DOC_DIR)/power_report.rst: $(foreach run,workload idle partial,$(REPORT_DIR)/$(run).rpt) scripts/power_report.py scripts/power_ratios.py FORCE
	@test -s $(SIGNOFF_REPORT) || { echo "FAIL power report: no $(SIGNOFF_REPORT), run make signoff"; exit 1; }
	python3 -B scripts/power_report.py --full $(REPORT_DIR)/workload.rpt $(POWER_DIR)/bench_workload.log $(window_workload) \
	  --idle $(REPORT_DIR)/idle.rpt $(POWER_DIR)/bench_idle.log $(window_idle) \
	  --partial $(REPORT_DIR)/partial.rpt $(POWER_DIR)/bench_partial.log $(window_partial) \
	  --signoff $(SIGNOFF_REPORT) --output $@

# IR drop from the sign-off's own output, so this runs after make signoff.
# Missing files fail here on purpose, since make would otherwise keep an old table.
IR_DIR := $(SIGNOFF_OUT)/ir
IR_FILES := $(foreach rail,VDD VSS,$(IR_DIR)/$(rail).voltage.csv $(IR_DIR)/$(rail).current.csv)

$(DOC_DIR)/ir_report.rst: scripts/ir_report.py FORCE
	@for file in $(IR_FILES) $(SIGNOFF_REPORT) $(CHECK_DEF); do \
	  test -s $$file || { echo "FAIL ir report: no $$file, run make signoff"; exit 1; }; \
	done
	python3 -B scripts/ir_report.py --def $(CHECK_DEF) --ir $(IR_DIR) --report $(SIGNOFF_REPORT) --table $@ --pictures $(DOC_DIR)

.PHONY: power-report ir-report power-report-fault ir-report-fault
power-report: $(DOC_DIR)/power_report.rst
ir-report: $(DOC_DIR)/ir_report.rst

# The idle report is a core with its clock left running ungated, and a
# partial report without its clock row must fail too rather than be skipped.
power-report-fault: tests/cases/power_full.rpt tests/cases/power_idle_high.rpt tests/cases/power_no_clock.rpt scripts/power_report.py
	mkdir -p $(FAULT_DIR)
	! python3 -B scripts/power_report.py --full tests/cases/power_full.rpt tests/cases/power_bench.log $(window_workload) \
	  --idle tests/cases/power_idle_high.rpt tests/cases/power_bench.log $(window_idle) \
	  --partial tests/cases/power_full.rpt tests/cases/power_bench.log $(window_partial) \
	  --output $(FAULT_DIR)/power_report.rst > $(FAULT_DIR)/power_report.txt
	$(call expect_fail,$(FAULT_DIR)/power_report.txt,power report idle/full)
	! python3 -B scripts/power_report.py --full tests/cases/power_full.rpt tests/cases/power_bench.log $(window_workload) \
	  --idle tests/cases/power_full.rpt tests/cases/power_bench.log $(window_idle) \
	  --partial tests/cases/power_no_clock.rpt tests/cases/power_bench.log $(window_partial) \
	  --output $(FAULT_DIR)/power_report.rst > $(FAULT_DIR)/power_report.txt
	$(call expect_fail,$(FAULT_DIR)/power_report.txt,power report: tests/cases/power_no_clock.rpt)

# A VDD rail with 2.5% drop at one cell, on the real layout's pins and currents
ir-report-fault: tests/cases/ir_drop_high/VDD.voltage.csv scripts/ir_report.py
	mkdir -p $(FAULT_DIR)
	! python3 -B scripts/ir_report.py --def $(CHECK_DEF) --ir tests/cases/ir_drop_high --report $(SIGNOFF_REPORT) \
	  --table $(FAULT_DIR)/ir_report.rst > $(FAULT_DIR)/ir_report.txt
	$(call expect_fail,$(FAULT_DIR)/ir_report.txt,ir VDD)
	! python3 -B scripts/ir_report.py --def $(CHECK_DEF) --ir $(FAULT_DIR)/no_such_folder --report $(SIGNOFF_REPORT) \
	  --table $(FAULT_DIR)/ir_report.rst > $(FAULT_DIR)/ir_report.txt
	$(call expect_fail,$(FAULT_DIR)/ir_report.txt,ir report)

# Cell and layer counts of the final GDS for the release record.
KIT_LYP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: gds-summary gds-summary-fault
gds-summary: scripts/gds_summary.py
	@test -s $(RELEASE_DIR)/$(DESIGN).gds || { echo "FAIL gds summary: no $(RELEASE_DIR)/$(DESIGN).gds, run make gds"; exit 1; }
	$(PYTHON_EXE) -B scripts/gds_summary.py $(RELEASE_DIR)/$(DESIGN).gds --lyp $(KIT_LYP)

# A GDS with a layer that the kit does not name must fail.
gds-summary-fault: scripts/gds_summary.py
	@mkdir -p $(BUILD)/checks/faults
	$(PYTHON_EXE) -c 'import klayout.db as k; l = k.Layout(); c = l.create_cell("odd"); \
	  c.shapes(l.layer(255, 0)).insert(k.Box(0, 0, 1000, 1000)); l.write("$(BUILD)/checks/faults/odd_layer.gds")'
	! $(PYTHON_EXE) -B scripts/gds_summary.py $(BUILD)/checks/faults/odd_layer.gds --lyp $(KIT_LYP)
	@echo "gds summary failed on the unnamed layer"
