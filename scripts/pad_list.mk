# Pad list of the final layout, held to the interface and the RTL

PAD_LIST_DIR ?= build/pad_list
PAD_LIST_DEF ?= build/final/sundial_chip.def
PAD_LIST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
PAD_LIST := python3 -B scripts/pad_list.py --lef $(PAD_LIST_LEFS)

.PHONY: pad-list

# The layout is read as it stands and never rebuilt from here. Its checksum
# file changes only with the layout, so that only then the list is redone.
$(PAD_LIST_DIR)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@test -s $(PAD_LIST_DEF) || { echo "FAIL pad list: no layout $(PAD_LIST_DEF) (make gds)"; exit 1; }
	@sha256sum $(PAD_LIST_DEF) $(PAD_LIST_LEFS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

doc/pads.rst: $(PAD_LIST_DIR)/layout.sha256 scripts/pad_list.py doc/interface.rst rtl/sundial_chip.sv
	$(PAD_LIST) --def $(PAD_LIST_DEF) --output $@

pad-list: doc/pads.rst
