# The 111 MHz grade's constraints, made from the 100 MHz part's and the grade's figures

GRADE_SDC_SOURCE ?= constraints
GRADE_SDC_DIR ?= constraints/grade111
GRADE_SDC_FIGURES = $(GRADE_SDC_DIR)/figures.txt
GRADE_SDC_MAKE = python3 -B scripts/grade_constraints.py --source $(GRADE_SDC_SOURCE) --figures $(GRADE_SDC_FIGURES)

.PHONY: grade-constraints check-grade-constraints check-grade-constraints-fault
grade-constraints:
	$(GRADE_SDC_MAKE) --output $(GRADE_SDC_DIR)

# The committed files must equal a fresh regeneration, byte for byte.
check-grade-constraints:
	@made=$$(mktemp -d); \
	$(GRADE_SDC_MAKE) --output $$made/sdc > $$made/log 2>&1 || { cat $$made/log; rm -rf $$made; exit 1; }; \
	diff -ru --exclude=figures.txt $(GRADE_SDC_DIR) $$made/sdc; status=$$?; \
	files="$$(cd $$made/sdc && echo *.sdc)"; rm -rf $$made; \
	if test $$status -ne 0; then \
	  echo "FAIL grade constraints: $(GRADE_SDC_DIR) differs from its regeneration from $(GRADE_SDC_SOURCE) (make grade-constraints)"; exit 1; \
	fi; \
	echo "PASS grade constraints: $$files in $(GRADE_SDC_DIR) equal their regeneration"

# Each case must fail: a 100 MHz file changed where the table has no row,
# a figure line whose count no longer holds, and a grade file edited by hand.
GRADE_SDC_FAULT_DIR := $(BUILD)/faults/grade_constraints

define grade_sdc_fault
	rm -rf $(GRADE_SDC_FAULT_DIR)/$(1)
	mkdir -p $(GRADE_SDC_FAULT_DIR)/$(1)
	cp $(wildcard $(2)/*.sdc $(2)/figures.txt) $(GRADE_SDC_FAULT_DIR)/$(1)/
	sed '$(4)' $(2)/$(3) > $(GRADE_SDC_FAULT_DIR)/$(1)/$(3)
	! cmp -s $(2)/$(3) $(GRADE_SDC_FAULT_DIR)/$(1)/$(3) || { echo "$(1): the edit matches nothing"; exit 1; }
	! $(MAKE) --no-print-directory check-grade-constraints $(5)=$(GRADE_SDC_FAULT_DIR)/$(1) > $(GRADE_SDC_FAULT_DIR)/$(1).txt 2>&1
	grep "^FAIL grade constraints" $(GRADE_SDC_FAULT_DIR)/$(1).txt
endef

check-grade-constraints-fault: scripts/grade_constraints.py $(GRADE_SDC_FIGURES)
	$(call grade_sdc_fault,source,$(GRADE_SDC_SOURCE),func.sdc,s/-period 40.0 \[get_ports spi_sclk\]/-period 50.0 [get_ports spi_sclk]/,GRADE_SDC_SOURCE)
	grep "^+create_clock -name spi_sclk -period 50.0 \[get_ports spi_sclk\]" $(GRADE_SDC_FAULT_DIR)/source.txt
	$(call grade_sdc_fault,figure,$(GRADE_SDC_SOURCE),shift.sdc,/-to \[get_clocks tck\]/s/set_max_delay 10.0 /set_max_delay 8.0 /,GRADE_SDC_SOURCE)
	grep "^FAIL grade constraints: .* shift.sdc holds 'set_max_delay 10.0 ' 2 times, the table says 3" $(GRADE_SDC_FAULT_DIR)/figure.txt
	$(call grade_sdc_fault,hand,$(GRADE_SDC_DIR),func.sdc,s/-max 10.0 \[get_ports status\*\]/-max 10.5 [get_ports status*]/,GRADE_SDC_DIR)
	grep "^-set_output_delay -clock clk -max 10.5 \[get_ports status\*\]" $(GRADE_SDC_FAULT_DIR)/hand.txt
	@echo "the grade constraints check failed on each edit"
