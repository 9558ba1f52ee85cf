# The drc check once more with the kit's extra rules, as a release leaves
# them out over 10,000 cells. It runs on the layout that make gds left, with
# a copy of the sign-off configuration that differs only in
# decks.extra_rules, and takes over an hour on one core.

DRC_EXTRA_DIR := $(BUILD)/drc_extra
DRC_EXTRA_CONFIG := $(DRC_EXTRA_DIR)/$(DESIGN).toml

$(DRC_EXTRA_CONFIG): $(CONFIG) FORCE
	@mkdir -p $(@D)
	@grep -q "^extra_rules = false$$" $(CONFIG) || { echo "FAIL drc-extra: $(CONFIG) has no line 'extra_rules = false'"; exit 1; }
	@sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: drc-extra
drc-extra: $(DRC_EXTRA_CONFIG)
	@for file in $(RELEASE_DIR)/$(DESIGN).gds $(RELEASE_DIR)/$(DESIGN).def; do \
	  test -s $$file || { echo "FAIL drc-extra: no $$file, run make gds"; exit 1; }; \
	done
	signoff run $(DRC_EXTRA_CONFIG) -j 4 --only drc --out $(DRC_EXTRA_DIR)/signoff
