# Tool commands and the rules that run them, included by the top Makefile.
# Every other make file names the tools only through these variables.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
OPENROAD := openroad

# settings of the router beyond OpenROAD's commands, read by every layout step
PNR_SETTINGS := tools/hooks/pnr_settings.tcl

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist $(EXTRA_SRAM_MASTERS)
SLOW_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# synthesis: each part's base (revision 1's RTL for the 100 MHz part,
# revision 2's for the others), revisions 2 to 4, and revision 5, the
# design's RTL
define synth_rule
$(1)/sundial_chip.v: tools/synth.tcl $(1)/rtl.f $(2) $$(SYNTH_SDC)
	rm -rf $$(@D)/stages $$(@D)/hints
	$$(SYNTH) tools/synth.tcl $$(@D) $(1)/rtl.f $$(SYNTH_SDC) $$(SYNTH_THREADS) "$$(SYNTH_DEFINES)" > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -h "SEQ-011\|FLOW-040" $$(@D)/synth.log
	cat $$(@D)/cells.txt
endef
$(eval $(call synth_rule,$(BUILD)/synth,$(BASE_RTL_FILES)))
$(eval $(call synth_rule,$(BUILD)/rev2/synth,$(REV2_RTL_FILES)))
$(eval $(call synth_rule,$(BUILD)/rev3/synth,$(REV3_RTL_FILES)))
$(eval $(call synth_rule,$(BUILD)/rev4/synth,$(REV4_RTL_FILES)))
$(eval $(call synth_rule,$(BUILD)/rev5/synth,$(RTL_FILES)))

# Equivalence of the placed netlist with the RTL. The checker refuses a path
# through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. The bond pads, which have no pins
# but the pad, are taken out of the netlist's copy.
EQUIV_LIBS := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# The base's placed netlist against its RTL, and each metal fix's netlist
# against its revision's RTL. The fix's netlist keeps the base's names, so
# all take the base's synthesis hints.
define equiv_rule
$(1)/result.txt: $(2) $(BUILD)/synth/sundial_chip.v $(3) tools/equiv_pads.v tools/hooks/equiv_job.sh
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$$(SYNTH) ref --top sundial_chip $$(addprefix -D ,$$(SYNTH_DEFINES)) $$(addprefix --lib ,$$(SLOW_LIBS)) --findings $$(@D)/in/reference.findings \
	  -o $$(@D)/in/reference.v $(3) > $$(@D)/reference.log 2>&1 || { tail -n 20 $$(@D)/reference.log; exit 1; }
	awk '/^ *bondpad_70x70 /{skip=1} skip{if (/;/) skip=0; next} {print}' $(2) > $$(@D)/in/netlist.v
	cp tools/equiv_pads.v $$(@D)/in/pads.v
	cp -r $(if $(4),$(4),$(BUILD)/synth/hints) $$(@D)/in/hints
	sh tools/hooks/equiv_job.sh $$(EQUIV_BUDGET_S) $$(EQUIV_THREADS) $$(EQUIV_LIBS) > $$(@D)/job.yaml
	cd -P $$(@D) && $$(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" equiv.log | cut -c1-300; echo "exit $$$$status" > result.txt; test $$$$status -eq 0
endef
$(eval $(call equiv_rule,$(BUILD)/equiv,$(EQUIV_NETLIST),$(BASE_RTL_FILES)))

# rtl/ at its default of 256 columns, synthesized with its own hints,
# against the kept revision 5 RTL
$(eval $(call synth_rule,$(BUILD)/kept/synth,$(PARAM_RTL_FILES)))
$(eval $(call equiv_rule,$(BUILD)/kept/equiv,$(BUILD)/kept/synth/sundial_chip.v,$(KEPT_RTL_FILES),$(BUILD)/kept/synth/hints))
$(eval $(call equiv_rule,$(BUILD)/rev2/equiv,$(BUILD)/rev2/eco/sundial_chip.v,$(REV2_RTL_FILES)))
$(eval $(call equiv_rule,$(BUILD)/rev3/equiv,$(BUILD)/rev3/eco/sundial_chip.v,$(REV3_RTL_FILES)))
$(eval $(call equiv_rule,$(BUILD)/rev4/equiv,$(BUILD)/rev4/eco/sundial_chip.v,$(REV4_RTL_FILES)))
$(eval $(call equiv_rule,$(BUILD)/rev5/equiv,$(BUILD)/rev5/eco/sundial_chip.v,$(RTL_FILES)))

# Latency testbench of one lane and one bank, in the simulator with the kit's
# cell and SRAM models. It passes only when the last line of the bench,
# after the simulator's own closing remarks, is BENCH PASS.
LATENCY_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/sg13g2_sram/verilog/$(master).v)

$(BUILD)/latency/latency.log: tb/latency_tb.sv $(RTL_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(LATENCY_MODELS) $(RTL_FILES) tb/latency_tb.sv > $(@D)/latency.f
	$(SIM) sim -f $(@D)/latency.f -DFUNCTIONAL $(addprefix -D,$(SYNTH_DEFINES)) -nospecify --top latency_tb --seed 1 > $@.new 2>&1 \
	  || { tail -n 20 $@.new; exit 1; }
	grep "^FIGURE" $@.new
	grep -v "^$(SIM): " $@.new | tail -n 1 | grep -qx "BENCH PASS" || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

.PHONY: latency
latency: $(BUILD)/latency/latency.log
