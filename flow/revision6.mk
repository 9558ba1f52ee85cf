# Revision 6: the top-metal fix of the core ring on every released part's
# revision 5 layout, included by the top Makefile after revision 5. It moves
# the inner loop's two TopMetal2 sides 2 um toward the core, with their
# TopVia2 arrays, so that the ring keeps the kit's TM2.bR (doc/plan.rst,
# Revision 6). Nothing below TopVia2 changes, nor the netlist.
#
#   target        output                                   step
#   rev6-eco      $(BUILD)/rev6/eco/sundial_chip.def, .v   the moved sides and vias; ring_fix.txt lists them
#   rev6-gds      $(BUILD)/rev6/final/sundial_chip.gds     stream, seal ring and fill
#   check-rev6    $(BUILD)/rev6_record.txt                 revision 6's GDS against its recorded checksum

$(BUILD)/rev6/eco/inputs.sha256: $(BUILD)/rev5/final/sundial_chip.def $(BUILD)/rev5/final/sundial_chip.v $(LAYOUT_SETUP) \
                                 flow/ring_fix.tcl FORCE
	$(input_sums)

# The step touches only supply wiring, so the netlist is revision 5's; the
# sign-off's frozen check holds every cell and connection to revision 5's.
$(BUILD)/rev6/eco/sundial_chip.def: $(BUILD)/rev6/eco/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/rev5/final/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/ring_fix.tcl)
	cp $(BUILD)/rev5/final/sundial_chip.v $(@D)/sundial_chip.v

$(BUILD)/rev6/eco/sundial_chip.v: $(BUILD)/rev6/eco/sundial_chip.def

$(eval $(call gds_rule,$(BUILD)/rev6/eco,$(BUILD)/rev6/final))

# revision 6's layout, the release, against its record
REV6_RECORD := runs/rev6_$(REV3_RECORD_NAME).sha256

$(BUILD)/rev6_record.txt: $(BUILD)/rev6/final/sundial_chip.gds $(REV6_RECORD)
	sha256sum $< | awk '{print $$1}' > $@.new
	cmp -s $@.new $(REV6_RECORD) || { echo "FAIL revision 6 GDS $$(cat $@.new), recorded $$(cat $(REV6_RECORD))"; rm $@.new; exit 1; }
	mv $@.new $@
	@echo "revision 6 GDS equals its record: $$(cat $@)"

.PHONY: rev6-eco rev6-gds check-rev6
rev6-eco: $(BUILD)/rev6/eco/sundial_chip.def
rev6-gds: $(BUILD)/rev6/final/sundial_chip.gds
check-rev6: $(BUILD)/rev6_record.txt
