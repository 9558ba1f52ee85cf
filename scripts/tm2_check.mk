# The kit's recommended rule TM2.bR on a part's release GDS, measured by
# scripts/tm2_wide_space.py, included by the top Makefile.
#
#   target           output                  step
#   tm2-check        $(BUILD)/tm2_check.txt  TM2.bR on the release GDS
#   tm2-check-fault                          the same check fails on two lines 3 um apart and passes at 5 um

# TM2.bR on the part's release GDS. The kit's deck, which the sign-off's
# drc check runs, has the rule, but its table run alone on a plain pair of
# 10 um lines 3 um apart gives no marker, so the project measures the rule
# with its own script.
TM2_CHECK_GDS ?= $(RELEASE_DIR)/$(DESIGN).gds

$(BUILD)/tm2_check.txt: $(TM2_CHECK_GDS) scripts/tm2_wide_space.py
	$(PYTHON_EXE) -B scripts/tm2_wide_space.py $< --top $(DESIGN) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(BUILD)/tm2_fault/pair_3um.gds $(BUILD)/tm2_fault/pair_5um.gds: tests/cases/tm2_pair.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) -B tests/cases/tm2_pair.py $(@D)

.PHONY: tm2-check tm2-check-fault
tm2-check: $(BUILD)/tm2_check.txt

# Two 10 um lines side by side over 200 um: 3.0 um apart the check must
# fail, 5.0 um apart it must pass.
tm2-check-fault: $(BUILD)/tm2_fault/pair_3um.gds $(BUILD)/tm2_fault/pair_5um.gds scripts/tm2_wide_space.py
	! $(PYTHON_EXE) -B scripts/tm2_wide_space.py $(BUILD)/tm2_fault/pair_3um.gds
	$(PYTHON_EXE) -B scripts/tm2_wide_space.py $(BUILD)/tm2_fault/pair_5um.gds
	@echo "TM2.bR check failed on the lines 3 um apart and passed on the lines 5 um apart"
