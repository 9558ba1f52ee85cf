# The 512-column part's constraints, held equal to the 100 MHz part's

PART512_SDC_SOURCE ?= constraints
PART512_SDC_DIR ?= constraints/part512
PART512_SDC_FILES := func.sdc shift.sdc bist.sdc

.PHONY: check-part512-constraints check-part512-constraints-fault

# The part has the 100 MHz part's clocks, budgets and crossings, and every
# port that grows a bit is named by a pattern, so each file must equal its
# 100 MHz twin byte for byte and the folder may hold no other file.
check-part512-constraints:
	@status=0; \
	for file in $(PART512_SDC_FILES); do \
	  cmp -s $(PART512_SDC_SOURCE)/$$file $(PART512_SDC_DIR)/$$file || { diff -u $(PART512_SDC_SOURCE)/$$file $(PART512_SDC_DIR)/$$file; status=1; }; \
	done; \
	others=$$(cd $(PART512_SDC_DIR) && ls | grep -v -x -F $(addprefix -e ,$(PART512_SDC_FILES))); \
	if test -n "$$others"; then echo "unexpected files: $$others"; status=1; fi; \
	if test $$status -ne 0; then \
	  echo "FAIL part512 constraints: $(PART512_SDC_DIR) differs from $(PART512_SDC_SOURCE)"; exit 1; \
	fi; \
	echo "PASS part512 constraints: $(PART512_SDC_FILES) in $(PART512_SDC_DIR) equal $(PART512_SDC_SOURCE)"

# Each case must fail: a 100 MHz file changed alone, and a file of the part
# edited by hand.
PART512_SDC_FAULT_DIR := $(BUILD)/faults/part512_constraints

define part512_sdc_fault
	rm -rf $(PART512_SDC_FAULT_DIR)/$(1)
	mkdir -p $(PART512_SDC_FAULT_DIR)/$(1)
	cp $(addprefix $(2)/,$(PART512_SDC_FILES)) $(PART512_SDC_FAULT_DIR)/$(1)/
	sed '$(4)' $(2)/$(3) > $(PART512_SDC_FAULT_DIR)/$(1)/$(3)
	! cmp -s $(2)/$(3) $(PART512_SDC_FAULT_DIR)/$(1)/$(3) || { echo "$(1): the edit matches nothing"; exit 1; }
	! $(MAKE) --no-print-directory check-part512-constraints $(5)=$(PART512_SDC_FAULT_DIR)/$(1) > $(PART512_SDC_FAULT_DIR)/$(1).txt 2>&1
	grep "^FAIL part512 constraints" $(PART512_SDC_FAULT_DIR)/$(1).txt
endef

check-part512-constraints-fault:
	$(call part512_sdc_fault,source,$(PART512_SDC_SOURCE),func.sdc,s/-max 4.5 \$$event_inputs/-max 4.0 $$event_inputs/,PART512_SDC_SOURCE)
	grep -F -- "-set_input_delay -clock clk -max 4.0 \$$event_inputs" $(PART512_SDC_FAULT_DIR)/source.txt
	$(call part512_sdc_fault,hand,$(PART512_SDC_DIR),shift.sdc,s/-period 40.0 \[get_ports clk\]/-period 30.0 [get_ports clk]/,PART512_SDC_DIR)
	grep -F "+create_clock -name clk -period 30.0 [get_ports clk]" $(PART512_SDC_FAULT_DIR)/hand.txt
	@echo "the part512 constraints check failed on each edit"
