# Revision 3: the same metal-only fix on every part's revision 2 layout,
# included by the top Makefile after the flow.
#
#   target        output                                   step
#   rev3-synth    $(BUILD)/rev3/synth/sundial_chip.v       synthesis of the revision 3 RTL, which the checks
#                                                          judge the fix against
#   rev3-eco      $(BUILD)/rev3/eco/sundial_chip.def, .v   spares joined and touched nets routed again
#                 $(BUILD)/rev3/eco/change.txt, summary.txt the gate-level change and its figures
#   rev3-gds      $(BUILD)/rev3/final/sundial_chip.gds     stream, seal ring and fill
#   equiv-rev3    $(BUILD)/rev3/equiv/result.txt           the fix's netlist against the revision 3 RTL
#   check-rev2    $(BUILD)/rev2_record.txt                 revision 2's GDS against its recorded checksum

REV3_CHANGE := flow/revision3_change.tcl

# Each part's setup floor is its revision 2 figure less 0.05 ns, and never
# under +0.10 ns (doc/plan.rst, Revision 3).
ifeq ($(PART),)
REV2_FINAL := $(BUILD)/rev2/final
REV2_RECORD := runs/rev2_1.sha256
REV3_SETTINGS := ECO_PART=base ECO_LEAST_SETUP=0.266
else ifeq ($(PART),111)
REV2_FINAL := $(BUILD)/final
REV2_RECORD := $(PART_RECORD)
REV3_SETTINGS := ECO_PART=grade ECO_LEAST_SETUP=0.224
else
REV2_FINAL := $(BUILD)/final
REV2_RECORD := $(PART_RECORD)
REV3_SETTINGS := ECO_PART=compact ECO_LEAST_SETUP=0.131
endif

$(BUILD)/rev3/eco/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(REV3_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/rev3/eco/inputs.sha256: $(REV2_FINAL)/sundial_chip.def $(BUILD)/rev3/eco/settings.txt $(LAYOUT_SETUP) $(SHIFT_SDC) $(BIST_SDC) \
                                 flow/metal_eco.tcl $(REV3_CHANGE) flow/extract.tcl FORCE
	$(input_sums)

$(BUILD)/rev3/eco/sundial_chip.def: $(BUILD)/rev3/eco/inputs.sha256
	$(call run_layout_step,$(REV3_SETTINGS) DESIGN_DEF=$(REV2_FINAL)/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  BIST_SDC=$(BIST_SDC) ECO_CHANGE=$(REV3_CHANGE) REPORT_DIR=$(@D),flow/metal_eco.tcl)

$(BUILD)/rev3/eco/sundial_chip.v: $(BUILD)/rev3/eco/sundial_chip.def

$(eval $(call gds_rule,$(BUILD)/rev3/eco,$(BUILD)/rev3/final))

$(BUILD)/rev3/synth/rtl.f: $(wildcard design.json) FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# revision 2's layout, the base of revision 3, must be the released one
$(BUILD)/rev2_record.txt: $(REV2_FINAL)/sundial_chip.gds $(REV2_RECORD)
	sha256sum $< | awk '{print $$1}' > $@.new
	cmp -s $@.new $(REV2_RECORD) || { echo "FAIL revision 2 GDS $$(cat $@.new), recorded $$(cat $(REV2_RECORD))"; rm $@.new; exit 1; }
	mv $@.new $@
	@echo "revision 2 GDS equals its record: $$(cat $@)"

.PHONY: rev3-synth rev3-eco rev3-gds equiv-rev3 check-rev2
rev3-synth: $(BUILD)/rev3/synth/sundial_chip.v
rev3-eco: $(BUILD)/rev3/eco/sundial_chip.def
rev3-gds: $(BUILD)/rev3/final/sundial_chip.gds
equiv-rev3: $(BUILD)/rev3/equiv/result.txt
check-rev2: $(BUILD)/rev2_record.txt
