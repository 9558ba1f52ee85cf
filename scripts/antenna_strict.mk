# The kit's antenna deck made stricter, as the sign-off's notes on this kit
# give it: a diode counts only on the net that it is drawn on, and a driver
# that only a higher metal joins no longer excuses a gate. The deck is made
# from the installed kit at run time and is never kept here. It reads the
# final GDS and takes over half an hour. KLayout gives a path that is not
# absolute from the GDS's folder, and exits with 0 after an error.

ANTENNA_GDS ?= $(RELEASE_DIR)/$(DESIGN).gds
ANTENNA_DIR := $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 4
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Each of the three edits must take, or the deck would be the kit's own.
$(ANTENNA_DIR)/strict.drc: FORCE
	@mkdir -p $(@D)
	@test -s $(KIT_DRC_DECKS)/antenna.drc || { echo "FAIL antenna-strict: no $(KIT_DRC_DECKS)/antenna.drc"; exit 1; }
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $@.new
	@grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	  && grep -q 'area(d) > 0.16 ? 0 : area(' $@.new && grep -q "^ *script_dir = '$(KIT_DRC_DECKS)'" $@.new \
	  || { echo "FAIL antenna-strict: the kit's antenna deck no longer takes the edits"; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANTENNA_DIR)/antenna.lyrdb: $(ANTENNA_GDS) $(ANTENNA_DIR)/strict.drc
	rm -f $@ $@.new
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN) \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $@.new) > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -n 20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	@! grep -q "^ERROR" $(ANTENNA_DIR)/antenna.log || { grep -m 5 "^ERROR" $(ANTENNA_DIR)/antenna.log; exit 1; }
	mv $@.new $@

.PHONY: antenna-strict antenna-strict-fault
antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb scripts/lyrdb_summary.py
	python3 -B scripts/lyrdb_summary.py --title "strict antenna deck" $<

# The summary must fail on a report with a marker in it.
antenna-strict-fault: scripts/lyrdb_summary.py tests/cases/antenna_marker.lyrdb
	! python3 -B scripts/lyrdb_summary.py --title "strict antenna deck" tests/cases/antenna_marker.lyrdb
	@echo "summary failed on the report with a marker"
