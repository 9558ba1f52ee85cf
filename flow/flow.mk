# Layout from the synthesized netlist to the sealed and filled GDS, included
# by the top Makefile.
#
#   target           output                                  step
#   floorplan        $(BUILD)/floorplan/sundial_chip.def        die, pad ring, macros, keep-out
#   scan             $(BUILD)/scan/sundial_chip.def             chain flops swapped for scan flops
#   grid             $(BUILD)/grid/sundial_chip.def             power grid
#   place            $(BUILD)/place/sundial_chip.def            placement with stitched scan chains
#                    $(BUILD)/place/sundial_chip.v              its netlist, for equivalence
#                    $(BUILD)/place/*.rpt, summary.txt          timing, congestion and size
#   spares           $(BUILD)/spares/sundial_chip.def, .v       spare cell groups and the revision ties placed
#   cts              $(BUILD)/cts/sundial_chip.def, .v          clock tree, setup and hold repair
#   clock-report     $(BUILD)/cts/clock_CORNER.txt              insertion delay and port register skew
#   route            $(BUILD)/route/sundial_chip.def, .v        global and detailed route, fillers
#   route-clock-report $(BUILD)/route/clock_CORNER.txt          the same on the extracted routes
#   eco              $(BUILD)/eco/sundial_chip.def, .v          repair on extracted wires in every mode
#                    $(BUILD)/eco/*_summary.txt, *.rpt          what violates before and after it
#   ring             $(BUILD)/ring/sundial_chip.def, .v         the core ring's top-metal fix (PART=512 only)
#   gds              $(BUILD)/final/sundial_chip.gds, .def, .v  stream, seal ring and metal fill
#   views            $(BUILD)/views/                            hand-off views of the release layout (revision 3):
#                                                            GDS, LEF, Liberty and SPEF by corner, netlist, SDC
#   check-floorplan  $(BUILD)/place/check_floorplan.txt         the placement held to the floorplan
#   check-floorplan-faults                                   the same check fails on a faulty floorplan
#   check-layout-faults                                      placement stops on each fault it must catch
#   check-clock-report-faults                                the clock report fails on an unbuilt tree
#   layout-picture   doc/layout_placed.png, doc/layout.png   pictures of the placed and routed chip
#
# It takes the synthesized netlist from $(BUILD)/synth/sundial_chip.v and the
# tool commands PNR and OPENROAD from the tool include. Each step reads the
# previous step's DEF, so a step can be run again on its own. A step runs
# again only when the content of one of its inputs changes.

LAYOUT_NETLIST ?= $(BUILD)/synth/sundial_chip.v
LAYOUT_SDC ?= $(SDC_DIR)/func.sdc
LAYOUT_SETUP := flow/setup.tcl flow/views_read.tcl $(LAYOUT_SDC) $(PNR_SETTINGS) $(BUILD)/layout_settings.txt

# A part's own layout settings, which each layout step reads from its
# environment. The list is a step input, written anew only when it changes.
LAYOUT_SETTINGS ?=

$(BUILD)/layout_settings.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(LAYOUT_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LAYOUT_THREADS ?= 4

# A step's log goes beside its DEF. A step that fails loses its DEF, so that
# the next make runs it again, and shows the log's tail.
define run_layout_step
	mkdir -p $(@D)
	$(1) $(LAYOUT_SETTINGS) FLOW_THREADS=$(LAYOUT_THREADS) PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) $(2) \
	  > $(@D)/$(notdir $(basename $(2))).log 2>&1 \
	  || { rm -f $@; tail -n 40 $(@D)/$(notdir $(basename $(2))).log; exit 1; }
endef

# A step depends on the checksums of its inputs, which are written anew
# only when one of them changes, so that a rebuilt but equal input does not
# start the step again.
define input_sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A part with a floorplan of its own names its script (FLOORPLAN_SCRIPT).
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

$(BUILD)/floorplan/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pads.tcl $(filter-out flow/floorplan.tcl,$(FLOORPLAN_SCRIPT)) FORCE
	$(input_sums)

$(BUILD)/floorplan/sundial_chip.def: $(BUILD)/floorplan/inputs.sha256
	$(call run_layout_step,NETLIST=$(LAYOUT_NETLIST) MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,$(FLOORPLAN_SCRIPT))

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/sundial_chip.def $(LAYOUT_SETUP) flow/scan.tcl FORCE
	$(input_sums)

$(BUILD)/scan/sundial_chip.def: $(BUILD)/scan/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/floorplan/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/scan.tcl)

$(BUILD)/grid/inputs.sha256: $(BUILD)/scan/sundial_chip.def $(LAYOUT_SETUP) flow/grid.tcl FORCE
	$(input_sums)

$(BUILD)/grid/sundial_chip.def: $(BUILD)/grid/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/scan/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/grid.tcl)

$(BUILD)/place/inputs.sha256: $(BUILD)/grid/sundial_chip.def $(LAYOUT_SETUP) flow/place.tcl FORCE
	$(input_sums)

$(BUILD)/place/sundial_chip.def: $(BUILD)/place/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/grid/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/place.tcl)

$(BUILD)/place/sundial_chip.v: $(BUILD)/place/sundial_chip.def

# Setup of the placement in each mode at the slow corner, clocks ideal, and
# the worst path of each class of the histogram data flow
PLACE_REPORT_MODES := func shift bist

$(BUILD)/place/modes/%.txt: $(BUILD)/place/sundial_chip.def $(SDC_DIR)/%.sdc $(SDC_DIR)/func.sdc flow/place_report.tcl $(LAYOUT_SETUP)
	mkdir -p $(@D)
	$(LAYOUT_SETTINGS) DESIGN_DEF=$< MODE_SDC=$(SDC_DIR)/$*.sdc REPORT_MODE=$* REPORT_DIR=$(@D) FLOW_THREADS=$(LAYOUT_THREADS) \
	  PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/place_report.tcl > $(@D)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/$*.log; exit 1; }

# The same classes on the released layout, extracted as sign-off extracts
# it with the tree built, and hold at the fast corner
$(BUILD)/final/modes/%.txt: $(RELEASE_DIR)/sundial_chip.def $(SDC_DIR)/%.sdc $(SDC_DIR)/func.sdc flow/place_report.tcl flow/extract.tcl $(LAYOUT_SETUP)
	mkdir -p $(@D)
	$(LAYOUT_SETTINGS) DESIGN_DEF=$< MODE_SDC=$(SDC_DIR)/$*.sdc REPORT_MODE=$* REPORT_DIR=$(@D) REPORT_EXTRACT=1 FLOW_THREADS=$(LAYOUT_THREADS) \
	  PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/place_report.tcl > $(@D)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(@D)/$*.log; exit 1; }

# spare cells and the revision ties side by side, on free sites of the placement
$(BUILD)/spares/inputs.sha256: $(BUILD)/place/sundial_chip.def $(LAYOUT_SETUP) flow/spares.tcl FORCE
	$(input_sums)

$(BUILD)/spares/sundial_chip.def: $(BUILD)/spares/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/place/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/spares.tcl)

$(BUILD)/spares/sundial_chip.v: $(BUILD)/spares/sundial_chip.def

# clock tree, with the shift constraints for the scan paths' hold
SHIFT_SDC ?= $(SDC_DIR)/shift.sdc

$(BUILD)/cts/inputs.sha256: $(BUILD)/spares/sundial_chip.def $(LAYOUT_SETUP) $(SHIFT_SDC) flow/clock.tcl FORCE
	$(input_sums)

$(BUILD)/cts/sundial_chip.def: $(BUILD)/cts/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/spares/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) REPORT_DIR=$(@D),flow/clock.tcl)

$(BUILD)/cts/sundial_chip.v: $(BUILD)/cts/sundial_chip.def

# Spare groups on the pad sides that a part names (SPARE_PAD_SIDES), added
# after the tree so that they cannot change it. A part without them routes
# the tree's layout.
$(BUILD)/padspares/inputs.sha256: $(BUILD)/cts/sundial_chip.def $(BUILD)/spares/sundial_chip.def $(LAYOUT_SETUP) flow/spares.tcl FORCE
	$(input_sums)

$(BUILD)/padspares/sundial_chip.def: $(BUILD)/padspares/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/cts/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SPARE_PAD_ONLY=1 SPARE_PREVIOUS_REPORT=$(BUILD)/spares/spares.txt REPORT_DIR=$(@D),flow/spares.tcl)

ROUTE_FROM ?= $(BUILD)/cts

$(BUILD)/route/inputs.sha256: $(ROUTE_FROM)/sundial_chip.def $(LAYOUT_SETUP) $(SHIFT_SDC) flow/route.tcl FORCE
	$(input_sums)

$(BUILD)/route/sundial_chip.def: private LAYOUT_THREADS = 8
$(BUILD)/route/sundial_chip.def: $(BUILD)/route/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(ROUTE_FROM)/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) REPORT_DIR=$(@D),flow/route.tcl)

$(BUILD)/route/sundial_chip.v: $(BUILD)/route/sundial_chip.def

# ECO: the routed layout timed on extracted wires in every mode and
# repaired where it misses. With nothing to repair it passes the routed DEF
# and netlist on unchanged.
BIST_SDC ?= $(SDC_DIR)/bist.sdc

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/sundial_chip.def $(BUILD)/route/sundial_chip.v $(LAYOUT_SETUP) $(SHIFT_SDC) $(BIST_SDC) flow/eco.tcl flow/extract.tcl FORCE
	$(input_sums)

$(BUILD)/eco/sundial_chip.def: $(BUILD)/eco/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/route/sundial_chip.def DESIGN_NETLIST=$(BUILD)/route/sundial_chip.v MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) BIST_SDC=$(BIST_SDC) REPORT_DIR=$(@D),flow/eco.tcl)

$(BUILD)/eco/sundial_chip.v: $(BUILD)/eco/sundial_chip.def

# Insertion delay and port register skew at every corner. The report
# fails on a clock without a tree, so a step whose tree is lost stops here.
CLOCK_CORNERS := slow typ fast

define clock_report_rule
$(BUILD)/$(1)/clock_$(2).txt: $(BUILD)/$(1)/sundial_chip.def scripts/clock_report.tcl flow/views_read.tcl $(LAYOUT_SDC)
	REPORT_DEF=$$< REPORT_SDC=$(LAYOUT_SDC) REPORT_CORNER=$(2) REPORT_FILE=$$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/clock_report.tcl > $$(@D)/clock_$(2).log 2>&1 \
	  || { tail -n 20 $$(@D)/clock_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach stage,cts route,$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report_rule,$(stage),$(corner)))))

# The report must fail on a clock that a port drives with no tree.
check-clock-report-faults: scripts/clock_report.tcl tests/cases/clock_unbuilt.def tests/cases/clock_unbuilt.sdc
	mkdir -p $(BUILD)/faults/clock
	! REPORT_DEF=tests/cases/clock_unbuilt.def REPORT_SDC=tests/cases/clock_unbuilt.sdc REPORT_CORNER=slow \
	  REPORT_FILE=$(BUILD)/faults/clock/clock_slow.txt $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
	  > $(BUILD)/faults/clock/clock_slow.log 2>&1
	grep -q "^FAIL clock net clk from port drives 3 registers with no tree" $(BUILD)/faults/clock/clock_slow.txt
	@echo "clock report failed on the unbuilt tree"

# GDS: the layout after the ECO streamed with the kit's layouts, the kit's
# seal ring around the die and fill to the density rules. The fill is our
# own, in tiles, because the kit's fill script flattens the whole die: its
# metal step alone had not ended after 11 minutes here.
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz

# The stream step, for the base ($(BUILD)/eco to $(BUILD)/final) and for a metal
# fix on it.
define gds_rule
$(2)/inputs.sha256: $(1)/sundial_chip.def $(1)/sundial_chip.v flow/gds.py flow/fill.py $(BUILD)/layout_settings.txt FORCE
	$$(input_sums)

$(2)/sundial_chip.gds: $(2)/inputs.sha256
	$$(PYTHON_EXE) flow/gds.py --def $(1)/sundial_chip.def $$(addprefix --lef ,$$(GDS_LEFS)) \
	  $$(addprefix --gds ,$$(GDS_CELLS)) --out $$(@D)/unsealed.gds > $$(@D)/gds.log 2>&1 \
	  || { rm -f $$@; grep -v "No mapping" $$(@D)/gds.log | tail -n 20; exit 1; }
	side=$$$$(awk '/^DIEAREA/ {print $$$$7 / 1000; exit}' $(1)/sundial_chip.def); \
	cd $$(@D) && $$(KIT_KLAYOUT_RUN) -r $$(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$$$side -rd height=$$$$side -rd input=unsealed.gds -rd output=sealed.gds > seal.log 2>&1 \
	  || { rm -f sundial_chip.gds; tail -n 20 seal.log; exit 1; }
	$$(LAYOUT_SETTINGS) $$(PYTHON_EXE) flow/fill.py --in $$(@D)/sealed.gds --out $$(@D)/filled.gds > $$(@D)/fill.log 2>&1 \
	  || { tail -n 20 $$(@D)/fill.log; exit 1; }
	cp $(1)/sundial_chip.def $$(@D)/sundial_chip.def
	cp $(1)/sundial_chip.v $$(@D)/sundial_chip.v
	mv $$(@D)/filled.gds $$@

$(2)/sundial_chip.def $(2)/sundial_chip.v: $(2)/sundial_chip.gds
endef

# The top-metal fix of the core ring (flow/ring_fix.tcl) between the
# repair and the stream, for a part that names it in GDS_FROM: the
# 512-column part, whose first layout is its release. The released parts
# make the same fix as revision 6 on revision 5 (flow/revision6.mk), so
# their base GDS stays as it was released.
GDS_FROM ?= $(BUILD)/eco

$(BUILD)/ring/inputs.sha256: $(BUILD)/eco/sundial_chip.def $(BUILD)/eco/sundial_chip.v $(LAYOUT_SETUP) flow/ring_fix.tcl FORCE
	$(input_sums)

$(BUILD)/ring/sundial_chip.def: $(BUILD)/ring/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=$(BUILD)/eco/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/ring_fix.tcl)
	cp $(BUILD)/eco/sundial_chip.v $(@D)/sundial_chip.v

$(BUILD)/ring/sundial_chip.v: $(BUILD)/ring/sundial_chip.def

$(eval $(call gds_rule,$(GDS_FROM),$(BUILD)/final))

# Hand-off views. Parasitics and the timing model are written at each
# corner in a session of its own; the abstract comes from the typical one.
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/sundial_chip_$(corner).lib $(BUILD)/views/sundial_chip_$(corner).spef) \
              $(BUILD)/views/sundial_chip.lef $(BUILD)/views/sundial_chip.gds $(BUILD)/views/sundial_chip.v \
              $(foreach mode,func shift bist,$(BUILD)/views/sundial_chip_$(mode).sdc)

define view_rule
$(BUILD)/views/sundial_chip_$(1).lib: $(RELEASE_DIR)/sundial_chip.gds flow/views.tcl flow/views_read.tcl flow/extract.tcl $(SDC_DIR)/func.sdc
	mkdir -p $$(@D)
	VIEW_CORNER=$(1) VIEW_DIR=$$(@D) VIEW_DEF=$(RELEASE_DIR)/sundial_chip.def VIEW_SDC=$(SDC_DIR)/func.sdc \
	  $(PNR) -exit -no_init -threads 4 flow/views.tcl > $$(@D)/views_$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(@D)/views_$(1).log; exit 1; }
$(BUILD)/views/sundial_chip_$(1).spef: $(BUILD)/views/sundial_chip_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(BUILD)/views/sundial_chip.lef: $(BUILD)/views/sundial_chip_typ.lib

$(BUILD)/views/sundial_chip.gds $(BUILD)/views/sundial_chip.v: $(BUILD)/views/%: $(RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# bist.sdc sources func.sdc from its own folder, so the copy takes it in.
$(BUILD)/views/sundial_chip_%.sdc: $(SDC_DIR)/%.sdc $(SDC_DIR)/func.sdc
	mkdir -p $(@D)
	awk '/^source .*func\.sdc/ {while ((getline line < "$(SDC_DIR)/func.sdc") > 0) print line; next} {print}' $< > $@

$(BUILD)/place/check_floorplan.txt: $(BUILD)/place/sundial_chip.def $(BUILD)/grid/sundial_chip.def scripts/check_floorplan.py $(RTL_DIR)/sundial_chip.sv flow/setup.tcl flow/grid.tcl
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_OPTIONS) --rtl $(RTL_DIR)/sundial_chip.sv --def $< --start-def $(BUILD)/grid/sundial_chip.def --report $@.new
	mv $@.new $@

# Every fault planted in the case must be reported, and the check must fail.
check-floorplan-faults: scripts/check_floorplan.py tests/cases/floorplan_faults.def tests/cases/floorplan_faults.expected
	mkdir -p $(BUILD)/faults
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults.def > $(BUILD)/faults/check_floorplan.txt
	while read -r item; do \
	  grep -q "^FAIL $$item:" $(BUILD)/faults/check_floorplan.txt || { echo "fault not reported: $$item"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	@echo "floorplan check caught every planted fault"

# Placement must stop on a constraint that matches nothing, an unconstrained
# endpoint, a turned macro and an open supply.
define expect_layout_failure
	mkdir -p $(BUILD)/faults/$(1)
	! $(2) REPORT_DIR=$(BUILD)/faults/$(1) OUTPUT_DEF=$(BUILD)/faults/$(1)/placed.def OUTPUT_NETLIST=$(BUILD)/faults/$(1)/placed.v \
	  PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads 4 flow/place.tcl > $(BUILD)/faults/$(1)/place.log 2>&1
	grep -q "FLOW-ERROR: .*$(3)" $(BUILD)/faults/$(1)/place.log || { echo "$(1): no report of $(3)"; exit 1; }
endef

check-layout-faults: $(BUILD)/grid/sundial_chip.def $(LAYOUT_SETUP) flow/place.tcl tests/cases/layout_unmatched.sdc tests/cases/layout_unconstrained.sdc
	mkdir -p $(BUILD)/faults
	sed -E 's/(u_bank0[.]u_buf0[.]u_macro [^ ]+ [+] FIXED [(] [0-9]+ [0-9]+ [)] )N /\1W /' $< > $(BUILD)/faults/macro_turned.def
	sed -E '/^    - VDD /s/ [(] [*] VDD [)]//' $< > $(BUILD)/faults/supply_open.def
	$(call expect_layout_failure,unmatched,DESIGN_DEF=$< MODE_SDC=tests/cases/layout_unmatched.sdc,match nothing)
	$(call expect_layout_failure,unconstrained,DESIGN_DEF=$< MODE_SDC=tests/cases/layout_unconstrained.sdc,unconstrained endpoints)
	$(call expect_layout_failure,macro,DESIGN_DEF=$(BUILD)/faults/macro_turned.def MODE_SDC=$(LAYOUT_SDC),macro .* is turned)
	$(call expect_layout_failure,supply,DESIGN_DEF=$(BUILD)/faults/supply_open.def MODE_SDC=$(LAYOUT_SDC),supply pins are unconnected)
	@echo "placement stopped on every planted fault"

$(DOC_DIR)/layout_placed.png: $(BUILD)/place/sundial_chip.def flow/picture.tcl flow/views_read.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/picture.tcl \
	  > $(BUILD)/place/picture.log 2>&1 || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

# Signals through each bank channel's mouths on the placement, against the
# tracks that the global router gives a mouth
METAL3_ADJUSTMENT := $(or $(patsubst ROUTE_METAL3_ADJUSTMENT=%,%,$(filter ROUTE_METAL3_ADJUSTMENT=%,$(LAYOUT_SETTINGS))),0.5)

$(BUILD)/place/channels.txt: $(BUILD)/place/sundial_chip.def scripts/channel_report.py
	python3 -B scripts/channel_report.py --def $< --metal3-adjustment $(METAL3_ADJUSTMENT) \
	  --lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --report $@

# Congestion map of the global route of the layout that enters routing
CONGESTION_DIR := $(BUILD)/congestion
CONGESTION_LEFS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

$(DOC_DIR)/congestion.png: $(ROUTE_FROM)/sundial_chip.def flow/congestion_map.tcl scripts/congestion_map.py $(LAYOUT_SETUP)
	mkdir -p $(CONGESTION_DIR)
	rm -f $(CONGESTION_DIR)/heatmap.csv
	$(LAYOUT_SETTINGS) DESIGN_DEF=$< MODE_SDC=$(LAYOUT_SDC) PNR_SETTINGS= HEATMAP_DIR=$(CONGESTION_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -threads 4 flow/congestion_map.tcl > $(CONGESTION_DIR)/congestion_map.log 2>&1 \
	  || { tail -n 20 $(CONGESTION_DIR)/congestion_map.log; exit 1; }
	python3 -B scripts/congestion_map.py --heatmap $(CONGESTION_DIR)/heatmap.csv --def $< $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --core-margin 362.88 --out $@

$(DOC_DIR)/layout.png: $(RELEASE_DIR)/sundial_chip.def flow/picture.tcl flow/views_read.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/picture.tcl \
	  > $(RELEASE_DIR)/picture.log 2>&1 || { tail -n 20 $(RELEASE_DIR)/picture.log; exit 1; }

.PHONY: floorplan scan grid place place-report final-report spares cts route eco gds views clock-report route-clock-report check-floorplan
.PHONY: check-floorplan-faults check-layout-faults check-clock-report-faults layout-picture congestion-picture channel-report
floorplan: $(BUILD)/floorplan/sundial_chip.def
scan: $(BUILD)/scan/sundial_chip.def
grid: $(BUILD)/grid/sundial_chip.def
place: $(BUILD)/place/sundial_chip.def
place-report: $(foreach mode,$(PLACE_REPORT_MODES),$(BUILD)/place/modes/$(mode).txt)
final-report: $(foreach mode,$(PLACE_REPORT_MODES),$(BUILD)/final/modes/$(mode).txt)
spares: $(BUILD)/spares/sundial_chip.def
cts: $(BUILD)/cts/sundial_chip.def
route: $(BUILD)/route/sundial_chip.def
eco: $(BUILD)/eco/sundial_chip.def
gds: $(BUILD)/final/sundial_chip.gds
views: $(VIEW_FILES)
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/cts/clock_$(corner).txt)
route-clock-report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/route/clock_$(corner).txt)
check-floorplan: $(BUILD)/place/check_floorplan.txt
layout-picture: $(DOC_DIR)/layout_placed.png $(DOC_DIR)/layout.png
congestion-picture: $(DOC_DIR)/congestion.png
channel-report: $(BUILD)/place/channels.txt

# Worst setup path of each timing class at the slow corner: after the tree
# on estimated wires, and on the released layout with sign-off's parasitics.
CLASS_SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef

$(BUILD)/path_classes/cts.txt: $(BUILD)/cts/sundial_chip.def scripts/path_classes.tcl $(LAYOUT_SDC)
	mkdir -p $(@D)
	PNR_SETTINGS=$(PNR_SETTINGS) CLASS_DEF=$< CLASS_SDC=$(LAYOUT_SDC) CLASS_REPORT=$@.new \
	  $(PNR) -exit -no_init -threads 4 scripts/path_classes.tcl > $(@D)/cts.log 2>&1 || { tail -n 20 $(@D)/cts.log; exit 1; }
	mv $@.new $@

$(BUILD)/path_classes/final.txt: $(RELEASE_DIR)/sundial_chip.def $(CLASS_SIGNOFF_SPEF) scripts/path_classes.tcl $(LAYOUT_SDC)
	mkdir -p $(@D)
	CLASS_SPEF=$(CLASS_SIGNOFF_SPEF) CLASS_DEF=$< CLASS_SDC=$(LAYOUT_SDC) CLASS_REPORT=$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/path_classes.tcl > $(@D)/final.log 2>&1 || { tail -n 20 $(@D)/final.log; exit 1; }
	mv $@.new $@

# the same on the placement with ideal clocks, to judge a floorplan
$(BUILD)/path_classes/place.txt: $(BUILD)/place/sundial_chip.def scripts/path_classes.tcl $(LAYOUT_SDC)
	mkdir -p $(@D)
	PNR_SETTINGS=$(PNR_SETTINGS) CLASS_IDEAL=1 CLASS_DEF=$< CLASS_SDC=$(LAYOUT_SDC) CLASS_REPORT=$@.new \
	  $(PNR) -exit -no_init -threads 4 scripts/path_classes.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }
	mv $@.new $@

.PHONY: path-classes path-classes-cts path-classes-place
path-classes-place: $(BUILD)/path_classes/place.txt
path-classes-cts: $(BUILD)/path_classes/cts.txt
path-classes: $(BUILD)/path_classes/cts.txt $(BUILD)/path_classes/final.txt
