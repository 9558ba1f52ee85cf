# Sundial-TGH chip build. Outputs go under build/, which may be a link to a
# scratch disk; every path here is relative so that the link is followed.

DESIGN := sundial_chip
CONFIG := signoff/$(DESIGN).toml

# RTL file list from the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The base layers are revision 1's and are built from its RTL: rtl/revision1
# holds the files that revision 2 changed, as they stood in revision 1.
BASE_RTL_DIR := rtl/revision1
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard $(BASE_RTL_DIR)/$(notdir $(file))),$(BASE_RTL_DIR)/$(notdir $(file)),$(file)))

# the released layout: revision 2, the metal fix on the base
RELEASE_DIR := build/rev2/final
SYNTH_SDC := constraints/func.sdc
EQUIV_NETLIST := build/place/$(DESIGN).v
SIGNOFF_JOBS ?= 4
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
PLACED_DEF := build/place/$(DESIGN).def

include tools/tools.mk
include flow/flow.mk
include flow/revision2.mk
include scripts/checks.mk
include scripts/random_start.mk
include scripts/tap.mk
include scripts/pad_list.mk
include scripts/views.mk
include scripts/reports.mk
include scripts/drc_extra.mk
include scripts/antenna_strict.mk
include scripts/spares.mk
include scripts/bench_netlist.mk

.DEFAULT_GOAL := place

# the file lists are rewritten only when they change, so synthesis reruns only then
build/synth/rtl.f: $(wildcard design.json) FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(BASE_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/rev2/synth/rtl.f: $(wildcard design.json) FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth equiv early signoff ci clean FORCE
FORCE:

synth: build/synth/$(DESIGN).v

equiv: build/equiv/result.txt

equiv-rev2: build/rev2/equiv/result.txt

# constraints and taps of the placed design in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# The base from synthesis to its GDS, checked against its recorded
# checksum, then revision 2's metal fix, its GDS and hand-off views, every
# sign-off check, the project's own checks and the latency testbench. Run
# outside CI; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: check-base rev2-synth views
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)
	$(MAKE) --no-print-directory checks latency

# CI steps. Each runs on its own, and the closing line counts them.
CI_CHECKS ?= lock,design,bench,mutants,coverage
LATENCY_TEST ?= latency
FLOW_LOGS = build/floorplan/floorplan.log build/scan/scan.log build/grid/grid.log build/place/place.log

.PHONY: ci-bench ci-latency ci-random-start ci-place ci-equiv ci-early ci-floorplan
ci-bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out build/signoff/ci_bench

ci-latency:
	$(MAKE) --no-print-directory $(LATENCY_TEST)

ci-random-start:
	$(MAKE) --no-print-directory random-start random-start-four-state

ci-place:
	$(MAKE) --no-print-directory place
	sh tools/hooks/check_flow_logs.sh $(FLOW_LOGS)

ci-equiv:
	$(MAKE) --no-print-directory equiv

ci-early:
	$(MAKE) --no-print-directory early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

CI_STEPS := ci-bench ci-latency ci-random-start ci-place ci-equiv ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/synth build/floorplan build/scan build/grid build/place build/equiv build/signoff
