# Sundial-TGH chip build. Outputs go under build/, which may be a link to a
# scratch disk; every path here is relative so that the link is followed.

DESIGN := sundial_chip

# RTL file list from the design description: the 512-column part's names
# rtl/, the released parts' the kept copies
DESIGN_JSON := $(if $(filter 512,$(or $(PART),$(GRADE))),design_512.json,design.json)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# The released parts build only from kept files: rtl/revision5 holds every
# RTL file as revision 5 released it, and design.json and design_111.json
# name those copies. rtl/ holds the RTL with the column count as a
# parameter, proved equal to the kept copies at 256 columns (equiv-kept).
RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
PARAM_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_512.json"))["files"]))' 2>/dev/null)
KEPT_RTL_FILES := $(addprefix rtl/revision5/,$(notdir $(filter-out %/sd_sram_1p512x16.sv,$(PARAM_RTL_FILES))))

# Earlier revisions' RTL: rtl/revisionN holds each file that a later revision
# changed, as it stood in revision N. A revision's file list takes each file
# from the oldest folder at or after that revision that holds it.
rtl_of = $(foreach file,$(RTL_FILES),$(firstword $(wildcard $(addsuffix /$(notdir $(file)),$(1))) $(file)))
REV4_RTL_FILES := $(call rtl_of,rtl/revision4)
REV3_RTL_FILES := $(call rtl_of,rtl/revision3 rtl/revision4)
REV2_RTL_FILES := $(call rtl_of,rtl/revision2 rtl/revision3 rtl/revision4)
REV1_RTL_FILES := $(call rtl_of,rtl/revision1 rtl/revision2 rtl/revision3 rtl/revision4)

SIGNOFF_JOBS ?= 4

# GRADE picks the part that the build makes. Every part's release is
# revision 5, a metal fix on its revision 4 layout, itself one of a chain
# of metal fixes on revision 2. Empty: the 100 MHz part,
# whose revision 2 is a metal fix on the revision 1 base. 111: the 111 MHz
# speed grade, whose revision 2 is built whole from revision 2's RTL in a
# folder of its own with its own constraints (doc/plan.rst, The 111 MHz
# grade). PART=compact: the compact part, whose revision 2 is the 100 MHz
# design from revision 2's RTL on a die of at most 2,800 um square
# (doc/plan.rst, The compact part).
# GRADE=111 is the same as PART=111.
GRADE ?=
PART ?= $(GRADE)
ifeq ($(PART),)
BUILD := build
CONFIG := signoff/$(DESIGN).toml
SDC_DIR := constraints
DOC_DIR := doc
# The base layers are revision 1's and are built from its RTL: rtl/revision1
# holds the files that revision 2 changed, as they stood in revision 1.
BASE_RTL_FILES := $(REV1_RTL_FILES)
else ifeq ($(PART),111)
BUILD := build/g111
CONFIG := signoff/$(DESIGN)_111.toml
SDC_DIR := constraints/grade111
DOC_DIR := doc/grade111
BASE_RTL_FILES := $(REV2_RTL_FILES)
# The grade's layout settings. The layout steps read them from the
# environment and fall back to the 100 MHz part's, so the 100 MHz build is
# the same with or without them (doc/plan.rst, The 111 MHz grade).
LAYOUT_SETTINGS := CORE_SIDE_UM=2388.96 CTS_SETUP_MARGIN=0.6 SPARE_PAD_SIDES=east
# the east pads' group goes in after the tree, and routing starts from there
ROUTE_FROM := $(BUILD)/padspares
SPARE_GROUPS := $(BUILD)/padspares/spares.txt
# the bench's core clock
CHECK_PLUSARGS := +period_ns=9.0
# the grade's GDS must equal its record
PART_RECORD := runs/grade111_1.sha256
else ifeq ($(PART),compact)
BUILD := build/compact
CONFIG := signoff/$(DESIGN)_compact.toml
SDC_DIR := constraints
DOC_DIR := doc/compact
BASE_RTL_FILES := $(REV2_RTL_FILES)
# The compact part's layout settings: its core side and its own macro
# arrangement (doc/plan.rst, The compact part).
LAYOUT_SETTINGS := CORE_SIDE_UM=2056.32 FLOORPLAN_ARRANGEMENT=compact ROUTE_METAL3_ADJUSTMENT=0.3 CTS_STATUS_EARLY_LEVELS=4 CTS_SETUP_MARGIN=0.6 PLACE_STATUS_AT_PADS=1 \
  FILL_DEVICE_PATTERN=checkerboard FILL_SEAL_CLEARANCE=1.0
# the compact part's GDS must equal its record
PART_RECORD := runs/compact_1.sha256
# The die limit sets the starting utilization at about 70%, and the top
# east signal pads stand beside the keep-out's south edge.
FLOORPLAN_CHECK_OPTIONS := --target-utilization 70 --east-pad-reach 100
else ifeq ($(PART),512)
BUILD := build/c512
CONFIG := signoff/$(DESIGN)_512.toml
SDC_DIR := constraints/part512
DOC_DIR := doc/part512
# the part's first version: one netlist from the RTL, no metal revision
BASE_RTL_FILES := $(RTL_FILES)
SYNTH_DEFINES := SUNDIAL_COLUMNS=512
EXTRA_SRAM_MASTERS := RM_IHPSG13_1P_512x16_c2_bm_bist
# the layout steps read the 512x16 skew table's views from the environment
export EXTRA_SRAM_MASTERS
# pictures wide enough to show the cells of the 3,962 um die
PICTURE_WIDTH := 1200
export PICTURE_WIDTH
# The part's floorplan (three columns of bank pairs and a south row of
# tables) and its layout settings. The status registers stand beside their
# pads from global placement on. The tree's skew bound is 1.0 ns, since the
# released 0.15 ns padded every leaf to the far banks, and the status
# registers and the capture flops get clock branches of their own aimed at
# 2.3 and 2.55 ns, inside both the status budget and the port window around
# the mean. The root gates stand 1,000 um into the core from the clk pad's
# edge, so that the far banks' branches start nearer them and the tree's
# mean comes down to the status budget's reach (runs/part512_3.rst). Spare
# groups are added where the units' own groups leave logic out of reach.
FLOORPLAN_SCRIPT := flow/floorplan_512.tcl
LAYOUT_SETTINGS := CTS_ENTRY_OFFSET_UM=1000 CTS_PORT_TARGETS=2.3,2.55 CTS_MAX_SKEW=1.0 CTS_SETUP_MARGIN=0.6 PLACE_STATUS_BEFORE_GLOBAL=1 SPARE_REACH_UM=300
FLOORPLAN_CHECK_OPTIONS := --target-utilization 52 --banks 8 --bank-columns 3
# no metal revision yet: the first full layout is the part's release, with
# the core ring's top-metal fix made before the stream
RELEASE_DIR := $(BUILD)/final
GDS_FROM := $(BUILD)/ring
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_512
# the project's own checks that run at 512 columns as they stand
PART_CHECKS := check-clock-gates check-xprop check-scan check-boundary check-mbist check-power check-macro-enables check-utilization
MASKED_BANKS := 4 5 6 7
MACRO_COLUMNS := 512
PART_MACROS := 20
BSDL := doc/part512/sundial_chip_512.bsdl
else
$(error PART (or GRADE) is empty for the 100 MHz part, 111 for its speed grade, compact for the compact part or 512 for the 512-column part, not $(PART))
endif

# Every released part's release is revision 6, the same top-metal fix on
# its revision 5 layout (doc/plan.rst, Revision 6).
RELEASE_DIR ?= $(BUILD)/rev6/final
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)

SYNTH_SDC := $(SDC_DIR)/func.sdc
EQUIV_NETLIST := $(BUILD)/place/$(DESIGN).v
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
PLACED_DEF := $(BUILD)/place/$(DESIGN).def

include tools/tools.mk
include flow/flow.mk
ifeq ($(PART),)
include flow/revision2.mk
endif
include flow/revision3.mk
include flow/revision4.mk
include flow/revision5.mk
include flow/revision6.mk
include scripts/checks.mk
include scripts/random_start.mk
include scripts/result_probe.mk
include scripts/tap.mk
include scripts/pad_list.mk
include scripts/views.mk
include scripts/reports.mk
include scripts/drc_extra.mk
include scripts/antenna_strict.mk
include scripts/tm2_check.mk
include scripts/spares.mk
include scripts/bench_netlist.mk
include scripts/parts.mk
include scripts/grade_constraints.mk
include scripts/part512_constraints.mk

.DEFAULT_GOAL := place

# the file lists are rewritten only when they change, so synthesis reruns only then
$(BUILD)/synth/rtl.f: $(wildcard $(DESIGN_JSON)) FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(BASE_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/kept/synth/rtl.f: design_512.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(PARAM_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/rev2/synth/rtl.f: $(wildcard design.json) FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(REV2_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: synth equiv early signoff ci clean equiv-kept FORCE
FORCE:

synth: $(BUILD)/synth/$(DESIGN).v

equiv: $(BUILD)/equiv/result.txt

equiv-rev2: $(BUILD)/rev2/equiv/result.txt

# rtl/ at 256 columns equal to the kept revision 5 RTL
equiv-kept: $(BUILD)/kept/equiv/result.txt

# constraints and taps of the placed design in every mode and corner
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# The 100 MHz part: the base from synthesis to its GDS and revision 2's
# metal fix, each checked against its recorded checksum, then revisions 3
# to 5 with their change records and GDS records, revision 5's equivalence
# with its RTL, revision 6's top-metal fix against its record and the TM2.bR
# check on it, the hand-off views, every sign-off check, the project's own
# checks and the latency testbench. With GRADE=111 or PART=compact: that
# part's revision 2 from synthesis to its recorded GDS, then revisions 3 to
# 6 and the same checks. Run outside CI; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
ifeq ($(PART),512)
# The 512-column part: synthesis to its sealed and filled GDS and the
# TM2.bR check on it, every sign-off check, then the project's own checks
# that run at 512 columns (PART_CHECKS). The checks run whatever the
# sign-off's verdict, and the target fails if either fails.
signoff: gds tm2-check
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory checks CHECKS="$(PART_CHECKS)" || status=1; \
	exit $$status
else
ifeq ($(PART),)
signoff: check-base check-rev2 check-rev3-change check-rev3 check-rev4-change check-rev4 rev5-synth check-rev5-change check-rev5 equiv-rev5 check-rev6 tm2-check views
else
signoff: check-rev2 check-rev3-change check-rev3 check-rev4-change check-rev4 rev5-synth check-rev5-change check-rev5 equiv-rev5 check-rev6 tm2-check views
endif
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)
	$(MAKE) --no-print-directory checks latency
endif

# The 111 MHz grade from synthesis to its sign-off, in build/g111, then its
# pad list and LEF pins against the 100 MHz part's, whose views check-parts
# builds first.
.PHONY: signoff-111 grade-111
signoff-111:
	$(MAKE) --no-print-directory GRADE=111 signoff
	$(MAKE) --no-print-directory GRADE=111 pad-list
	$(MAKE) --no-print-directory check-parts check-parts-fault

# its layout and views alone
grade-111:
	$(MAKE) --no-print-directory GRADE=111 views

# The compact part from synthesis to its sign-off, in build/compact, then
# its pad list.
.PHONY: signoff-compact compact
signoff-compact:
	$(MAKE) --no-print-directory PART=compact signoff
	$(MAKE) --no-print-directory PART=compact pad-list

compact:
	$(MAKE) --no-print-directory PART=compact views

# A part's revision 2 GDS against its recorded checksum (PART_RECORD of the
# grade and of the compact part).
.PHONY: check-part-record
check-part-record: $(BUILD)/final/sundial_chip.gds $(PART_RECORD)
	@test -n "$(PART_RECORD)" || { echo "FAIL this part has no recorded GDS checksum"; exit 1; }
	sha256sum $< | awk '{print $$1}' > $(BUILD)/gds_record.txt.new
	cmp -s $(BUILD)/gds_record.txt.new $(PART_RECORD) || { echo "FAIL GDS $$(cat $(BUILD)/gds_record.txt.new), recorded $$(cat $(PART_RECORD))"; rm $(BUILD)/gds_record.txt.new; exit 1; }
	mv $(BUILD)/gds_record.txt.new $(BUILD)/gds_record.txt
	@echo "GDS equals its record: $$(cat $(BUILD)/gds_record.txt)"

# Every released GDS against its record, for the part that PART names: the
# 100 MHz part's base and revisions 2 to 6, the other parts' revisions 2
# to 6. check-released does it for all three parts.
.PHONY: check-records check-released
ifeq ($(PART),)
check-records: check-base check-rev2 check-rev3 check-rev4 check-rev5 check-rev6
else
check-records: check-rev2 check-rev3 check-rev4 check-rev5 check-rev6
endif

check-released:
	$(MAKE) --no-print-directory check-records
	$(MAKE) --no-print-directory PART=111 check-records
	$(MAKE) --no-print-directory PART=compact check-records

# CI steps. Each runs on its own, and the closing line counts them.
CI_CHECKS ?= lock,design,bench,mutants,coverage
LATENCY_TEST ?= latency
FLOW_LOGS = $(BUILD)/floorplan/floorplan.log $(BUILD)/scan/scan.log $(BUILD)/grid/grid.log $(BUILD)/place/place.log

.PHONY: ci-bench ci-bench-111 ci-bench-compact ci-bench-512 ci-equiv-kept ci-latency-512 ci-latency ci-random-start ci-result-probe ci-place ci-equiv ci-early ci-floorplan
ci-bench:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_bench

# the 111 MHz grade's lock, design and bench, the bench at 9.0 ns
ci-bench-111:
	signoff run signoff/$(DESIGN)_111.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/g111/signoff/ci_bench

# the compact part's lock, design and bench
ci-bench-compact:
	signoff run signoff/$(DESIGN)_compact.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/compact/signoff/ci_bench

# the 512-column part's lock, design, bench, mutants and coverage, its
# latency on the farthest bank, and rtl/ at 256 columns against the kept RTL
ci-bench-512:
	signoff run signoff/$(DESIGN)_512.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/c512/signoff/ci_bench

ci-latency-512:
	$(MAKE) --no-print-directory PART=512 latency

ci-equiv-kept:
	$(MAKE) --no-print-directory equiv-kept

ci-latency:
	$(MAKE) --no-print-directory $(LATENCY_TEST)

ci-random-start:
	$(MAKE) --no-print-directory random-start random-start-four-state

# the DONE check at the clk edge at both column counts, and its fault
ci-result-probe:
	$(MAKE) --no-print-directory result-probe result-probe-fault
	$(MAKE) --no-print-directory PART=512 result-probe

ci-place:
	$(MAKE) --no-print-directory place
	sh tools/hooks/check_flow_logs.sh $(FLOW_LOGS)

ci-equiv:
	$(MAKE) --no-print-directory equiv

ci-early:
	$(MAKE) --no-print-directory early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

CI_STEPS := ci-bench ci-bench-111 ci-bench-compact ci-bench-512 ci-equiv-kept ci-latency ci-latency-512 ci-random-start ci-result-probe ci-place ci-equiv ci-early ci-floorplan check-grade-constraints check-part512-constraints tm2-check-fault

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/grid $(BUILD)/place $(BUILD)/equiv $(BUILD)/signoff
