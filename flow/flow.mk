# Layout through global placement, included by the top Makefile.
#
#   target           output                                  step
#   floorplan        build/floorplan/sundial_chip.def        die, pad ring, macros, keep-out
#   scan             build/scan/sundial_chip.def             chain flops swapped for scan flops
#   grid             build/grid/sundial_chip.def             power grid
#   place            build/place/sundial_chip.def            placement with stitched scan chains
#                    build/place/sundial_chip.v              its netlist, for equivalence
#                    build/place/*.rpt, summary.txt          timing, congestion and size
#   check-floorplan  build/place/check_floorplan.txt         the placement held to the floorplan
#   check-floorplan-faults                                   the same check fails on a faulty floorplan
#   check-layout-faults                                      placement stops on each fault it must catch
#   layout-picture   doc/layout_placed.png                   picture of the placement
#
# It takes the synthesized netlist from build/synth/sundial_chip.v and the
# tool commands PNR and OPENROAD from the tool include. Each step reads the
# previous step's DEF, so a step can be run again on its own.

LAYOUT_NETLIST ?= build/synth/sundial_chip.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_SETUP := flow/setup.tcl $(LAYOUT_SDC)

# A step's log goes beside its DEF. A step that fails loses its DEF, so that
# the next make runs it again, and shows the log's tail.
define run_layout_step
	mkdir -p $(@D)
	$(1) $(PNR) -exit -no_init -threads 4 $(2) > $(@D)/$(notdir $(basename $(2))).log 2>&1 \
	  || { rm -f $@; tail -n 40 $(@D)/$(notdir $(basename $(2))).log; exit 1; }
endef

build/floorplan/sundial_chip.def: $(LAYOUT_NETLIST) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pads.tcl
	$(call run_layout_step,NETLIST=$(LAYOUT_NETLIST) MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/floorplan.tcl)

build/scan/sundial_chip.def: build/floorplan/sundial_chip.def $(LAYOUT_SETUP) flow/scan.tcl
	$(call run_layout_step,DESIGN_DEF=$< MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/scan.tcl)

build/grid/sundial_chip.def: build/scan/sundial_chip.def $(LAYOUT_SETUP) flow/grid.tcl
	$(call run_layout_step,DESIGN_DEF=$< MODE_SDC=$(LAYOUT_SDC) OUTPUT_DEF=$@,flow/grid.tcl)

build/place/sundial_chip.def: build/grid/sundial_chip.def $(LAYOUT_SETUP) flow/place.tcl
	$(call run_layout_step,DESIGN_DEF=$< MODE_SDC=$(LAYOUT_SDC) REPORT_DIR=$(@D),flow/place.tcl)

build/place/sundial_chip.v: build/place/sundial_chip.def

build/place/check_floorplan.txt: build/place/sundial_chip.def scripts/check_floorplan.py rtl/sundial_chip.sv flow/setup.tcl flow/grid.tcl
	python3 scripts/check_floorplan.py --def $< --report $@.new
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
	  $(PNR) -exit -no_init -threads 4 flow/place.tcl > build/faults/$(1)/place.log 2>&1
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

doc/layout_placed.png: build/place/sundial_chip.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads 4 flow/picture.tcl \
	  > build/place/picture.log 2>&1 || { tail -n 20 build/place/picture.log; exit 1; }

.PHONY: floorplan scan grid place check-floorplan check-floorplan-faults check-layout-faults layout-picture
floorplan: build/floorplan/sundial_chip.def
scan: build/scan/sundial_chip.def
grid: build/grid/sundial_chip.def
place: build/place/sundial_chip.def
check-floorplan: build/place/check_floorplan.txt
layout-picture: doc/layout_placed.png
