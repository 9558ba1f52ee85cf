# Revision 2: the metal-only fix on the revision 1 base, included by the top
# Makefile after the flow.
#
#   target        output                                   step
#   rev2-synth    build/rev2/synth/sundial_chip.v          synthesis of the revision 2 RTL, which the checks
#                                                          judge the ECO against
#   rev2-eco      build/rev2/eco/sundial_chip.def, .v      spares joined and touched nets routed again
#                 build/rev2/eco/change.txt, summary.txt   the gate-level change and its figures
#   rev2-gds      build/rev2/final/sundial_chip.gds        stream, seal ring and fill
#   check-base    build/rev2/base.txt                      the base GDS against its recorded checksum
#
# The base is the revision 1 layout, built by the flow from the revision 1
# RTL (rtl/revision1 in place of the files that revision 2 changed).

REV2_DIR := build/rev2
BASE_DEF := build/final/sundial_chip.def
BASE_GDS := build/final/sundial_chip.gds
BASE_RECORD := runs/base_1.sha256
ECO_CHANGE := flow/revision2_change.tcl

build/rev2/eco/inputs.sha256: $(BASE_DEF) $(LAYOUT_SETUP) $(SHIFT_SDC) $(BIST_SDC) flow/metal_eco.tcl $(ECO_CHANGE) flow/extract.tcl FORCE
	$(input_sums)

build/rev2/eco/sundial_chip.def: build/rev2/eco/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BASE_DEF) MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) BIST_SDC=$(BIST_SDC) ECO_CHANGE=$(ECO_CHANGE) REPORT_DIR=$(@D),flow/metal_eco.tcl)

build/rev2/eco/sundial_chip.v: build/rev2/eco/sundial_chip.def

$(eval $(call gds_rule,build/rev2/eco,build/rev2/final))

# The base must be the recorded one, byte for byte.
build/rev2/base.txt: $(BASE_GDS) $(BASE_RECORD)
	mkdir -p $(@D)
	sha256sum $(BASE_GDS) | awk '{print $$1}' > $@.new
	cmp -s $@.new $(BASE_RECORD) || { echo "FAIL base GDS $$(cat $@.new), recorded $$(cat $(BASE_RECORD))"; rm $@.new; exit 1; }
	mv $@.new $@
	@echo "base GDS equals its record: $$(cat $@)"

.PHONY: rev2-synth rev2-eco rev2-gds check-base
rev2-synth: build/rev2/synth/sundial_chip.v
rev2-eco: build/rev2/eco/sundial_chip.def
rev2-gds: build/rev2/final/sundial_chip.gds
check-base: build/rev2/base.txt
