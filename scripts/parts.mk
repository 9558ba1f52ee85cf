# The 111 MHz grade against the 100 MHz part, which share the package and
# bond order: the pad lists and the LEF pins must be equal. The check
# builds both parts' views first (each part's revision 3 layout, the 100 MHz
# part's on its revision 2 and the revision 1 base), so that it runs alone in
# a fresh clone.

PARTS_PADS := doc/pads.rst doc/grade111/pads.rst
PARTS_LEFS := build/views/sundial_chip.lef build/g111/views/sundial_chip.lef
PARTS_FAULT_DIR := build/faults/parts

.PHONY: check-parts check-parts-fault
check-parts: scripts/compare_parts.py
	$(MAKE) --no-print-directory PART= GRADE= views
	$(MAKE) --no-print-directory PART=111 views
	python3 -B scripts/compare_parts.py --pads $(PARTS_PADS) --lef $(PARTS_LEFS)

# status[3] moved one pad up in a copy of the grade's LEF must fail on that pin.
check-parts-fault: scripts/compare_parts.py tests/cases/views_pin_moved.sed
	$(MAKE) --no-print-directory PART=111 views
	mkdir -p $(PARTS_FAULT_DIR)
	sed -f tests/cases/views_pin_moved.sed $(word 2,$(PARTS_LEFS)) > $(PARTS_FAULT_DIR)/moved.lef
	! cmp -s $(word 2,$(PARTS_LEFS)) $(PARTS_FAULT_DIR)/moved.lef
	! python3 -B scripts/compare_parts.py --pads $(PARTS_PADS) --lef $(word 1,$(PARTS_LEFS)) $(PARTS_FAULT_DIR)/moved.lef \
	  > $(PARTS_FAULT_DIR)/moved.txt
	grep "^FAIL pin status\[3\] differs: RECT 2975 1548 3045 1618 ;" $(PARTS_FAULT_DIR)/moved.txt
	@echo "the parts check failed on the moved pin"
