# Pad list of the final layout, held to the interface and the RTL

PAD_LIST_DIR ?= $(BUILD)/pad_list
PAD_LIST_DEF ?= $(RELEASE_DIR)/sundial_chip.def
PAD_LIST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PAD_LIST := python3 -B scripts/pad_list.py --rtl $(RTL_DIR)/sundial_chip.sv --lef $(PAD_LIST_LEFS)

.PHONY: pad-list check-pad-list-faults

# The layout is read as it stands and never rebuilt from here. Its checksum
# file changes only with the layout, so that only then the list is redone.
$(PAD_LIST_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@test -s $(PAD_LIST_DEF) || { echo "FAIL pad list: no layout $(PAD_LIST_DEF) (make gds)"; exit 1; }
	@sha256sum $(PAD_LIST_DEF) $(PAD_LIST_LEFS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DOC_DIR)/pads.rst: $(PAD_LIST_DIR)/layout.sha256 scripts/pad_list.py doc/interface.rst $(RTL_DIR)/sundial_chip.sv
	$(PAD_LIST) --def $(PAD_LIST_DEF) --output $@

pad-list: $(DOC_DIR)/pads.rst

# Each planted fault is an edit of a copy of the layout, which must change
# it, and the generator must refuse the copy with the expected complaint.
define pad_list_fault
	sed -f tests/cases/$(1).sed $(PAD_LIST_DEF) > $(PAD_LIST_DIR)/faults/$(1).def
	! cmp -s $(PAD_LIST_DEF) $(PAD_LIST_DIR)/faults/$(1).def || { echo "$(1): the edit matches nothing"; exit 1; }
	rm -f $(PAD_LIST_DIR)/faults/$(1).rst
	! $(PAD_LIST) --def $(PAD_LIST_DIR)/faults/$(1).def --output $(PAD_LIST_DIR)/faults/$(1).rst \
	  > $(PAD_LIST_DIR)/faults/$(1).txt
	test ! -e $(PAD_LIST_DIR)/faults/$(1).rst
	@grep -qF "FAIL pad list: $(2)" $(PAD_LIST_DIR)/faults/$(1).txt \
	  || { echo "not caught: no FAIL pad list: $(2) in $(PAD_LIST_DIR)/faults/$(1).txt"; exit 1; }
	@echo "caught: $$(grep -m1 -F "FAIL pad list: $(2)" $(PAD_LIST_DIR)/faults/$(1).txt)"
endef

check-pad-list-faults: $(PAD_LIST_DIR)/layout.sha256 scripts/pad_list.py tests/cases/pad_list_crossed_bits.sed \
                       tests/cases/pad_list_wrong_side.sed
	mkdir -p $(PAD_LIST_DIR)/faults
	$(call pad_list_fault,pad_list_crossed_bits,layout: lane 0 on the west side is not in the sensor's bond order)
	$(call pad_list_fault,pad_list_wrong_side,layout: south side carries tdo)
	@echo "the pad list refused every planted fault"

# the pad list's fault cases run with the other planted faults
CHECK_FAULTS += check-pad-list-faults
