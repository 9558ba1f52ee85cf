# BSDL of the chip and the TAP runs on the final netlist

BSDL ?= doc/sundial_chip.bsdl
TAP_RUN_DIR := $(BUILD)/tap

# register order, opcodes and IDCODE for the TAP testbench
# the header is made again when the part's BSDL is another file
$(TAP_DIR)/bsdl.name: FORCE
	@mkdir -p $(@D)
	@echo $(BSDL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TAP_DIR)/bsdl.svh: $(BSDL) scripts/bsdl_svh.py $(TAP_DIR)/bsdl.name
	mkdir -p $(@D)
	python3 -B scripts/bsdl_svh.py $< --output $@

.PHONY: bsdl check-bsdl-fault tap-runs

bsdl: $(TAP_DIR)/bsdl.svh

# The boundary test must fail on a BSDL whose cell order is not the chip's,
# and the reader on a line that it can't read.
check-bsdl-fault: $(CHECK_DIR)/netlist.f scripts/bsdl_svh.py scripts/tap_tb.sv \
                  tests/cases/bsdl_swapped_cells.sed tests/cases/bsdl_unread_line.sed
	mkdir -p $(FAULT_DIR)/bsdl
	sed -f tests/cases/bsdl_swapped_cells.sed $(BSDL) > $(FAULT_DIR)/bsdl/swapped.bsdl
	! cmp -s $(BSDL) $(FAULT_DIR)/bsdl/swapped.bsdl || { echo "bsdl_swapped_cells: the edit matches nothing"; exit 1; }
	python3 -B scripts/bsdl_svh.py $(FAULT_DIR)/bsdl/swapped.bsdl --output $(FAULT_DIR)/bsdl/bsdl.svh
	! $(NETLIST_SIM) tap_tb $< $(FAULT_DIR)/bsdl $(FAULT_DIR)/bsdl/boundary.log scripts/tap_tb.sv +test=boundary
	$(call expect_fail,$(FAULT_DIR)/bsdl/boundary.log,boundary scan)
	sed -f tests/cases/bsdl_unread_line.sed $(BSDL) > $(FAULT_DIR)/bsdl/unread.bsdl
	! cmp -s $(BSDL) $(FAULT_DIR)/bsdl/unread.bsdl || { echo "bsdl_unread_line: the edit matches nothing"; exit 1; }
	! python3 -B scripts/bsdl_svh.py $(FAULT_DIR)/bsdl/unread.bsdl --output $(FAULT_DIR)/bsdl/unread.svh \
	  > $(FAULT_DIR)/bsdl/unread.txt
	$(call expect_fail,$(FAULT_DIR)/bsdl/unread.txt,BSDL)

CHECK_FAULTS += check-bsdl-fault

# The record's runs, each timed: boundary scan and memory BIST on the final
# netlist, then memory BIST on a copy with a stuck data bit, which must fail
# and name its macro, then the swapped BSDL. Every run starts afresh.
tap-runs: $(CHECK_DIR)/netlist.f $(TAP_DIR)/bsdl.svh scripts/tap_tb.sv tests/cases/mbist_stuck_bit.sed
	$(call netlist_fault,mbist_stuck_bit)
	mkdir -p $(TAP_RUN_DIR)
	@table=$(TAP_RUN_DIR)/runs.txt; \
	printf '# make tap-runs at commit %s on %s\n' "$$(git describe --always --dirty)" "$(CHECK_NETLIST)" > $$table.new; \
	printf '%-16s %-8s %-5s %8s  %s\n' run expected exit seconds result >> $$table.new; \
	failed=0; \
	for run in boundary:$<:boundary:0 mbist:$<:mbist:0 mbist_stuck_bit:$(FAULT_DIR)/mbist_stuck_bit.f:mbist:1; do \
	  name=$${run%%:*}; rest=$${run#*:}; files=$${rest%%:*}; rest=$${rest#*:}; test=$${rest%%:*}; expected=$${rest#*:}; \
	  start=$$(date +%s.%N); \
	  $(NETLIST_SIM) tap_tb $$files $(TAP_DIR) $(TAP_RUN_DIR)/$$name.log scripts/tap_tb.sv +test=$$test > /dev/null; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep -m1 -E '^(PASS|FAIL) ' $(TAP_RUN_DIR)/$$name.log); \
	  printf '%-16s %-8s %-5s %8.1f  %s\n' $$name $$([ $$expected -eq 0 ] && echo pass || echo fail) $$status $$seconds "$${result:-no result line}" >> $$table.new; \
	  if [ $$expected -eq 0 ]; then [ $$status -eq 0 ] && echo "$$result" | grep -q '^PASS' || failed=1; \
	  else [ $$status -ne 0 ] && echo "$$result" | grep -q '^FAIL' || failed=1; fi; \
	done; \
	grep '^failing macro' $(TAP_RUN_DIR)/mbist_stuck_bit.log | sed 's/^/  mbist_stuck_bit: /' >> $$table.new; \
	grep -q '^failing macro' $(TAP_RUN_DIR)/mbist_stuck_bit.log || failed=1; \
	start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory check-bsdl-fault > $(TAP_RUN_DIR)/bsdl_fault.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^caught' $(TAP_RUN_DIR)/bsdl_fault.log | while read -r line; do \
	  printf '%-16s %-8s %-5s %8.1f  %s\n' bsdl_fault caught $$status $$seconds "$$line"; done >> $$table.new; \
	[ $$status -eq 0 ] || failed=1; \
	mv $$table.new $$table; cat $$table; test $$failed -eq 0
