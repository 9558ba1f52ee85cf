# Spare cells of the routed layout: report, its fault cases and a picture

SPARE_DEF ?= $(RELEASE_DIR)/$(DESIGN).def
SPARE_GROUPS ?= $(BUILD)/spares/spares.txt
SPARE_LIBERTY := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_FAULT_DIR := $(BUILD)/faults/spares
spare_report = python3 -B scripts/spare_report.py $(addprefix --lef ,$(GDS_LEFS)) --liberty $(SPARE_LIBERTY) --groups $(SPARE_GROUPS)

# The report reads the layout as it stands and never rebuilds it, so it
# depends on a stamp of the DEF rather than on the DEF's own rule.
$(BUILD)/spares/layout.stamp: FORCE
	@mkdir -p $(@D)
	@test -s $(SPARE_DEF) || { echo "FAIL spare report: no layout $(SPARE_DEF)"; exit 1; }
	@test -s $(SPARE_GROUPS) || { echo "FAIL spare report: no group report $(SPARE_GROUPS)"; exit 1; }
	@ls -l --time-style=full-iso $(SPARE_DEF) $(SPARE_GROUPS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/spares/report.txt: $(BUILD)/spares/layout.stamp scripts/spare_report.py
	$(spare_report) --def $(SPARE_DEF) --report $@.new
	mv $@.new $@

# Faults: a bound on the distance to a group that the layout misses, a
# layout without spares, and one with a spare input moved from
# its tie-off net to the core clock behind its pad and a spare output
# joined to the net of a tie-off cell.
# Every one must be reported, and the report must fail.
spare-report-faults: $(BUILD)/spares/layout.stamp scripts/spare_report.py
	mkdir -p $(SPARE_FAULT_DIR)
	awk 'FNR == NR { if (/^(COMPONENTS|NETS) /) section = $$1; else if (/^END /) section = ""; \
	                 if (section != "" && /^    - spare_g/) removed[section]++; next } \
	     /^(COMPONENTS|NETS) / { section = $$1; print $$1, $$2 - removed[$$1], ";"; next } \
	     /^END / { section = "" } \
	     section != "" && /^    - spare_g/ { skip = 1 } \
	     skip { if (/;$$/) skip = 0; next } \
	     { print }' $(SPARE_DEF) $(SPARE_DEF) > $(SPARE_FAULT_DIR)/no_spares.def
	sed -E -e 's/ \( spare_g07_nand2_1_0 A \)//' \
	  -e 's/( \( pad_clk p2c \))/\1 ( spare_g07_nand2_1_0 A )/' \
	  -e 's/(\( spare_g12_tieoff_0 L_LO \))/\1 ( spare_g12_inv_1_0 Y )/' \
	  $(SPARE_DEF) > $(SPARE_FAULT_DIR)/miswired.def
	! $(spare_report) --def $(SPARE_FAULT_DIR)/no_spares.def --report $(SPARE_FAULT_DIR)/no_spares.txt > /dev/null
	grep -q "^FAIL .*: the layout holds no spare cells$$" $(SPARE_FAULT_DIR)/no_spares.txt \
	  || { echo "no_spares: not reported"; exit 1; }
	! $(spare_report) --def $(SPARE_FAULT_DIR)/miswired.def --report $(SPARE_FAULT_DIR)/miswired.txt > /dev/null
	grep -q "^FAIL spare_g07_nand2_1_0 input A is on net [^ ]*, not on a tie-off net$$" $(SPARE_FAULT_DIR)/miswired.txt \
	  || { echo "miswired: input off its tie-off net not reported"; exit 1; }
	grep -q "^FAIL spare_g07_nand2_1_0 input A is on clock net [^ ]*$$" $(SPARE_FAULT_DIR)/miswired.txt \
	  || { echo "miswired: input on the clock not reported"; exit 1; }
	grep -q "^FAIL spare_g12_inv_1_0 output Y is connected to net [^ ]*$$" $(SPARE_FAULT_DIR)/miswired.txt \
	  || { echo "miswired: connected output not reported"; exit 1; }
	! $(spare_report) --def $(SPARE_DEF) --max-um 100 --report $(SPARE_FAULT_DIR)/far.txt > /dev/null
	grep -q "^FAIL nand2_1: a logic cell lies .* over the bounds of 100 and 350 um$$" $(SPARE_FAULT_DIR)/far.txt \
	  || { echo "far: a group farther than the bound not reported"; exit 1; }
	@echo "spare report failed on every planted fault"

# Highlights need the GUI, offscreen here. Under the GUI the script's exit
# status is lost and an image that could not be written gives only a
# warning, so the log and the file are checked.
$(DOC_DIR)/spares.png: $(BUILD)/spares/layout.stamp flow/spares_picture.tcl flow/views_read.tcl
	rm -f $@
	PICTURE_DEF=$(SPARE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -threads 4 \
	  flow/spares_picture.tcl > $(BUILD)/spares/picture.log 2>&1 || { tail -n 20 $(BUILD)/spares/picture.log; exit 1; }
	! grep "^ERROR\|GUI-0078" $(BUILD)/spares/picture.log
	test -s $@ || { tail -n 20 $(BUILD)/spares/picture.log; echo "FAIL spares picture: no $@"; exit 1; }

.PHONY: spare-report spare-report-faults spares-picture
spare-report: $(BUILD)/spares/report.txt
spares-picture: $(DOC_DIR)/spares.png
