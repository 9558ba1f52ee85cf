# Layout from the synthesized netlist to the sealed and filled GDS, included
# by the top Makefile.
#
#   target           output                                  step
#   floorplan        build/floorplan/sundial_chip.def        die, pad ring, macros, keep-out
#   scan             build/scan/sundial_chip.def             chain flops swapped for scan flops
#   grid             build/grid/sundial_chip.def             power grid
#   place            build/place/sundial_chip.def            placement with stitched scan chains
#                    build/place/sundial_chip.v              its netlist, for equivalence
#                    build/place/*.rpt, summary.txt          timing, congestion and size
#   spares           build/spares/sundial_chip.def, .v       spare cell groups and the revision ties placed
#   cts              build/cts/sundial_chip.def, .v          clock tree, setup and hold repair
#   clock-report     build/cts/clock_CORNER.txt              insertion delay and port register skew
#   route            build/route/sundial_chip.def, .v        global and detailed route, fillers
#   route-clock-report build/route/clock_CORNER.txt          the same on the extracted routes
#   eco              build/eco/sundial_chip.def, .v          repair on extracted wires in every mode
#                    build/eco/*_summary.txt, *.rpt          what violates before and after it
#   gds              build/final/sundial_chip.gds, .def, .v  stream, seal ring and metal fill
#   views            build/views/                            hand-off views of the release layout (revision 2):
#                                                            GDS, LEF, Liberty and SPEF by corner, netlist, SDC
#   check-floorplan  build/place/check_floorplan.txt         the placement held to the floorplan
#   check-floorplan-faults                                   the same check fails on a faulty floorplan
#   check-layout-faults                                      placement stops on each fault it must catch
#   check-clock-report-faults                                the clock report fails on an unbuilt tree
#   layout-picture   doc/layout_placed.png, doc/layout.png   pictures of the placed and routed chip
#
# It takes the synthesized netlist from build/synth/sundial_chip.v and the
# tool commands PNR and OPENROAD from the tool include. Each step reads the
# previous step's DEF, so a step can be run again on its own. A step runs
# again only when the content of one of its inputs changes.

LAYOUT_NETLIST ?= build/synth/sundial_chip.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SETUP := flow/setup.tcl flow/views_read.tcl $(LAYOUT_SDC) $(PNR_SETTINGS)

LAYOUT_THREADS ?= 4

# A step's log goes beside its DEF. A step that fails loses its DEF, so that
# the next make runs it again, and shows the log's tail.
define run_layout_step
	mkdir -p $(@D)
	$(1) FLOW_THREADS=$(LAYOUT_THREADS) PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads $(LAYOUT_THREADS) $(2) \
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

build/floorplan/inputs.sha256: $(LAYOUT_NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pads.tcl FORCE
	$(input_sums)

build/floorplan/sundial_chip.def: build/floorplan/inputs.sha256
	$(call run_layout_step,NETLIST=$(LAYOUT_NETLIST) MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/floorplan.tcl)

build/scan/inputs.sha256: build/floorplan/sundial_chip.def $(LAYOUT_SETUP) flow/scan.tcl FORCE
	$(input_sums)

build/scan/sundial_chip.def: build/scan/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/floorplan/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/scan.tcl)

build/grid/inputs.sha256: build/scan/sundial_chip.def $(LAYOUT_SETUP) flow/grid.tcl FORCE
	$(input_sums)

build/grid/sundial_chip.def: build/grid/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/scan/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/grid.tcl)

build/place/inputs.sha256: build/grid/sundial_chip.def $(LAYOUT_SETUP) flow/place.tcl FORCE
	$(input_sums)

build/place/sundial_chip.def: build/place/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/grid/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/place.tcl)

build/place/sundial_chip.v: build/place/sundial_chip.def

# spare cells and the revision ties side by side, on free sites of the placement
build/spares/inputs.sha256: build/place/sundial_chip.def $(LAYOUT_SETUP) flow/spares.tcl FORCE
	$(input_sums)

build/spares/sundial_chip.def: build/spares/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/place/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/spares.tcl)

build/spares/sundial_chip.v: build/spares/sundial_chip.def

# clock tree, with the shift constraints for the scan paths' hold
SHIFT_SDC ?= constraints/shift.sdc

build/cts/inputs.sha256: build/spares/sundial_chip.def $(LAYOUT_SETUP) $(SHIFT_SDC) flow/clock.tcl FORCE
	$(input_sums)

build/cts/sundial_chip.def: build/cts/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/spares/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) REPORT_DIR=$(@D),flow/clock.tcl)

build/cts/sundial_chip.v: build/cts/sundial_chip.def

build/route/inputs.sha256: build/cts/sundial_chip.def $(LAYOUT_SETUP) $(SHIFT_SDC) flow/route.tcl FORCE
	$(input_sums)

build/route/sundial_chip.def: private LAYOUT_THREADS = 8
build/route/sundial_chip.def: build/route/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/cts/sundial_chip.def MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) REPORT_DIR=$(@D),flow/route.tcl)

build/route/sundial_chip.v: build/route/sundial_chip.def

# ECO: the routed layout timed on extracted wires in every mode and
# repaired where it misses. With nothing to repair it passes the routed DEF
# and netlist on unchanged.
BIST_SDC ?= constraints/bist.sdc

build/eco/inputs.sha256: build/route/sundial_chip.def build/route/sundial_chip.v $(LAYOUT_SETUP) $(SHIFT_SDC) $(BIST_SDC) flow/eco.tcl flow/extract.tcl FORCE
	$(input_sums)

build/eco/sundial_chip.def: build/eco/inputs.sha256
	$(call run_layout_step,DESIGN_DEF=build/route/sundial_chip.def DESIGN_NETLIST=build/route/sundial_chip.v MODE_SDC=$(LAYOUT_SDC) SHIFT_SDC=$(SHIFT_SDC) BIST_SDC=$(BIST_SDC) REPORT_DIR=$(@D),flow/eco.tcl)

build/eco/sundial_chip.v: build/eco/sundial_chip.def

# Insertion delay and port register skew at every corner. The report
# fails on a clock without a tree, so a step whose tree is lost stops here.
CLOCK_CORNERS := slow typ fast

define clock_report_rule
build/$(1)/clock_$(2).txt: build/$(1)/sundial_chip.def scripts/clock_report.tcl flow/views_read.tcl $(LAYOUT_SDC)
	REPORT_DEF=$$< REPORT_SDC=$(LAYOUT_SDC) REPORT_CORNER=$(2) REPORT_FILE=$$@.new \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/clock_report.tcl > $$(@D)/clock_$(2).log 2>&1 \
	  || { tail -n 20 $$(@D)/clock_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach stage,cts route,$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report_rule,$(stage),$(corner)))))

# The report must fail on a clock that a port drives with no tree.
check-clock-report-faults: scripts/clock_report.tcl tests/cases/clock_unbuilt.def tests/cases/clock_unbuilt.sdc
	mkdir -p build/faults/clock
	! REPORT_DEF=tests/cases/clock_unbuilt.def REPORT_SDC=tests/cases/clock_unbuilt.sdc REPORT_CORNER=slow \
	  REPORT_FILE=build/faults/clock/clock_slow.txt $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
	  > build/faults/clock/clock_slow.log 2>&1
	grep -q "^FAIL clock net clk from port drives 3 registers with no tree" build/faults/clock/clock_slow.txt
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

# The stream step, for the base (build/eco to build/final) and for a metal
# fix on it.
define gds_rule
$(2)/inputs.sha256: $(1)/sundial_chip.def $(1)/sundial_chip.v flow/gds.py flow/fill.py FORCE
	$$(input_sums)

$(2)/sundial_chip.gds: $(2)/inputs.sha256
	$$(PYTHON_EXE) flow/gds.py --def $(1)/sundial_chip.def $$(addprefix --lef ,$$(GDS_LEFS)) \
	  $$(addprefix --gds ,$$(GDS_CELLS)) --out $$(@D)/unsealed.gds > $$(@D)/gds.log 2>&1 \
	  || { rm -f $$@; grep -v "No mapping" $$(@D)/gds.log | tail -n 20; exit 1; }
	side=$$$$(awk '/^DIEAREA/ {print $$$$7 / 1000; exit}' $(1)/sundial_chip.def); \
	cd $$(@D) && $$(KIT_KLAYOUT_RUN) -r $$(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$$$side -rd height=$$$$side -rd input=unsealed.gds -rd output=sealed.gds > seal.log 2>&1 \
	  || { rm -f sundial_chip.gds; tail -n 20 seal.log; exit 1; }
	$$(PYTHON_EXE) flow/fill.py --in $$(@D)/sealed.gds --out $$(@D)/filled.gds > $$(@D)/fill.log 2>&1 \
	  || { tail -n 20 $$(@D)/fill.log; exit 1; }
	cp $(1)/sundial_chip.def $$(@D)/sundial_chip.def
	cp $(1)/sundial_chip.v $$(@D)/sundial_chip.v
	mv $$(@D)/filled.gds $$@

$(2)/sundial_chip.def $(2)/sundial_chip.v: $(2)/sundial_chip.gds
endef
$(eval $(call gds_rule,build/eco,build/final))

# Hand-off views. Parasitics and the timing model are written at each
# corner in a session of its own; the abstract comes from the typical one.
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),build/views/sundial_chip_$(corner).lib build/views/sundial_chip_$(corner).spef) \
              build/views/sundial_chip.lef build/views/sundial_chip.gds build/views/sundial_chip.v \
              $(foreach mode,func shift bist,build/views/sundial_chip_$(mode).sdc)

define view_rule
build/views/sundial_chip_$(1).lib: $(RELEASE_DIR)/sundial_chip.gds flow/views.tcl flow/views_read.tcl flow/extract.tcl constraints/func.sdc
	mkdir -p $$(@D)
	VIEW_CORNER=$(1) VIEW_DIR=$$(@D) VIEW_DEF=$(RELEASE_DIR)/sundial_chip.def VIEW_SDC=constraints/func.sdc \
	  $(PNR) -exit -no_init -threads 4 flow/views.tcl > $$(@D)/views_$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(@D)/views_$(1).log; exit 1; }
build/views/sundial_chip_$(1).spef: build/views/sundial_chip_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

build/views/sundial_chip.lef: build/views/sundial_chip_typ.lib

build/views/sundial_chip.gds build/views/sundial_chip.v: build/views/%: $(RELEASE_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# bist.sdc sources func.sdc from its own folder, so the copy takes it in.
build/views/sundial_chip_%.sdc: constraints/%.sdc constraints/func.sdc
	mkdir -p $(@D)
	awk '/^source .*func\.sdc/ {while ((getline line < "constraints/func.sdc") > 0) print line; next} {print}' $< > $@

build/place/check_floorplan.txt: build/place/sundial_chip.def build/grid/sundial_chip.def scripts/check_floorplan.py rtl/sundial_chip.sv flow/setup.tcl flow/grid.tcl
	python3 scripts/check_floorplan.py --def $< --start-def build/grid/sundial_chip.def --report $@.new
	mv $@.new $@

# Every fault planted in the case must be reported, and the check must fail.
check-floorplan-faults: scripts/check_floorplan.py tests/cases/floorplan_faults.def tests/cases/floorplan_faults.expected
	mkdir -p build/faults
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_faults.def > build/faults/check_floorplan.txt
	while read -r item; do \
	  grep -q "^FAIL $$item:" build/faults/check_floorplan.txt || { echo "fault not reported: $$item"; exit 1; }; \
	done < tests/cases/floorplan_faults.expected
	@echo "floorplan check caught every planted fault"

# Placement must stop on a constraint that matches nothing, an unconstrained
# endpoint, a turned macro and an open supply.
define expect_layout_failure
	mkdir -p build/faults/$(1)
	! $(2) REPORT_DIR=build/faults/$(1) OUTPUT_DEF=build/faults/$(1)/placed.def OUTPUT_NETLIST=build/faults/$(1)/placed.v \
	  PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_init -threads 4 flow/place.tcl > build/faults/$(1)/place.log 2>&1
	grep -q "FLOW-ERROR: .*$(3)" build/faults/$(1)/place.log || { echo "$(1): no report of $(3)"; exit 1; }
endef

check-layout-faults: build/grid/sundial_chip.def $(LAYOUT_SETUP) flow/place.tcl tests/cases/layout_unmatched.sdc tests/cases/layout_unconstrained.sdc
	mkdir -p build/faults
	sed -E 's/(u_bank0[.]u_buf0[.]u_macro [^ ]+ [+] FIXED [(] [0-9]+ [0-9]+ [)] )N /\1W /' $< > build/faults/macro_turned.def
	sed -E '/^    - VDD /s/ [(] [*] VDD [)]//' $< > build/faults/supply_open.def
	$(call expect_layout_failure,unmatched,DESIGN_DEF=$< MODE_SDC=tests/cases/layout_unmatched.sdc,match nothing)
	$(call expect_layout_failure,unconstrained,DESIGN_DEF=$< MODE_SDC=tests/cases/layout_unconstrained.sdc,unconstrained endpoints)
	$(call expect_layout_failure,macro,DESIGN_DEF=build/faults/macro_turned.def MODE_SDC=$(LAYOUT_SDC),macro .* is turned)
	$(call expect_layout_failure,supply,DESIGN_DEF=build/faults/supply_open.def MODE_SDC=$(LAYOUT_SDC),supply pins are unconnected)
	@echo "placement stopped on every planted fault"

doc/layout_placed.png: build/place/sundial_chip.def flow/picture.tcl flow/views_read.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/picture.tcl \
	  > build/place/picture.log 2>&1 || { tail -n 20 build/place/picture.log; exit 1; }

doc/layout.png: $(RELEASE_DIR)/sundial_chip.def flow/picture.tcl flow/views_read.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/picture.tcl \
	  > $(RELEASE_DIR)/picture.log 2>&1 || { tail -n 20 $(RELEASE_DIR)/picture.log; exit 1; }

.PHONY: floorplan scan grid place spares cts route eco gds views clock-report route-clock-report check-floorplan
.PHONY: check-floorplan-faults check-layout-faults check-clock-report-faults layout-picture
floorplan: build/floorplan/sundial_chip.def
scan: build/scan/sundial_chip.def
grid: build/grid/sundial_chip.def
place: build/place/sundial_chip.def
spares: build/spares/sundial_chip.def
cts: build/cts/sundial_chip.def
route: build/route/sundial_chip.def
eco: build/eco/sundial_chip.def
gds: build/final/sundial_chip.gds
views: $(VIEW_FILES)
clock-report: $(foreach corner,$(CLOCK_CORNERS),build/cts/clock_$(corner).txt)
route-clock-report: $(foreach corner,$(CLOCK_CORNERS),build/route/clock_$(corner).txt)
check-floorplan: build/place/check_floorplan.txt
layout-picture: doc/layout_placed.png doc/layout.png
