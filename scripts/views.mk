# Hand-off views read back by an integrator's tools, one corner a session

VIEW_CHECK_DIR ?= $(BUILD)/check_views
VIEW_CHECK_CORNERS := slow typ fast
VIEW_CHECK_DEF ?= $(RELEASE_DIR)/sundial_chip.def
SIGNOFF_TIMING ?= $(BUILD)/signoff/$(DESIGN)/timing

# A port path through the model may read at most 0.1 ns better than at
# sign-off, under half the least port margin, and at most 0.5 ns worse
# (runs/views_1.rst). The asynchronous resets have no port budget.
VIEW_SLACK_TOLERANCE ?= 0.1
VIEW_PESSIMISM_TOLERANCE ?= 0.5
VIEW_UNBUDGETED_PORTS ?= rst_n trst_n

VIEW_CHECK_INPUTS := $(BUILD)/views/sundial_chip.lef $(BUILD)/views/sundial_chip.v $(BUILD)/views/sundial_chip_func.sdc \
                     $(foreach corner,$(VIEW_CHECK_CORNERS),$(BUILD)/views/sundial_chip_$(corner).lib $(BUILD)/views/ports_$(corner).tsv) $(VIEW_CHECK_DEF)

# The check reads the views as they stand and never rebuilds them. Their
# checksums change only with the views, so that only then it runs again.
$(VIEW_CHECK_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEW_CHECK_INPUTS); do test -s $$file || { echo "FAIL views: no $$file"; exit 1; }; done
	@sha256sum $(VIEW_CHECK_INPUTS) $(wildcard $(SIGNOFF_TIMING)/func/*/sta.tsv) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define run_view_check
	CHECK_CORNER=$(1) VIEW_DIR=$(2) FINAL_DEF=$(3) CHECK_DIR=$(dir $(4)) CHECK_REPORT=$(4) \
	  SLACK_TOLERANCE=$(VIEW_SLACK_TOLERANCE) PESSIMISM_TOLERANCE=$(VIEW_PESSIMISM_TOLERANCE) \
	  UNBUDGETED_PORTS="$(VIEW_UNBUDGETED_PORTS)" BOARD_SDC=scripts/views_board.sdc SIGNOFF_TIMING=$(SIGNOFF_TIMING) \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/check_views.tcl > $(basename $(4)).log 2>&1
endef

# A corner's result stays only when it passes, so that a failed one runs again.
$(VIEW_CHECK_DIR)/views_%.txt: $(VIEW_CHECK_DIR)/inputs.sha256 scripts/check_views.tcl scripts/views_board.sdc
	$(call run_view_check,$*,$(BUILD)/views,$(VIEW_CHECK_DEF),$@.new); status=$$?; \
	  if test -s $@.new; then grep -v "^# " $@.new; else tail -n 20 $(basename $@.new).log; fi; test $$status -eq 0
	mv $@.new $@

# A copy of the views with status[3] moved onto its nearest signal
# neighbour's pad must fail on exactly that pin and the two pads. The pads
# are looked up in each part's own LEF and final DEF.
VIEW_FAULT_DIR := $(VIEW_CHECK_DIR)/faults

check-views-faults: $(VIEW_CHECK_DIR)/inputs.sha256 scripts/check_views.tcl scripts/views_board.sdc scripts/views_fault.py
	mkdir -p $(VIEW_FAULT_DIR)
	cp $(BUILD)/views/sundial_chip.v $(BUILD)/views/sundial_chip_func.sdc $(BUILD)/views/sundial_chip_slow.lib $(BUILD)/views/ports_slow.tsv $(VIEW_FAULT_DIR)/
	python3 -B scripts/views_fault.py --lef $(BUILD)/views/sundial_chip.lef --def $(VIEW_CHECK_DEF) --pin 'status[3]' \
	  --output $(VIEW_FAULT_DIR)/sundial_chip.lef --expected $(VIEW_FAULT_DIR)/expected.txt
	! cmp -s $(BUILD)/views/sundial_chip.lef $(VIEW_FAULT_DIR)/sundial_chip.lef
	! $(call run_view_check,slow,$(VIEW_FAULT_DIR),$(VIEW_CHECK_DEF),$(VIEW_FAULT_DIR)/views_slow.txt)
	grep "^FAIL " $(VIEW_FAULT_DIR)/views_slow.txt | grep -v "^FAIL views " | sort > $(VIEW_FAULT_DIR)/failures.txt
	sort $(VIEW_FAULT_DIR)/expected.txt | diff - $(VIEW_FAULT_DIR)/failures.txt
	grep "^FAIL views slow: 3 failures" $(VIEW_FAULT_DIR)/views_slow.txt
	@echo "view check failed on the moved pin"

.PHONY: check-views check-views-faults
check-views: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/views_$(corner).txt)
