include = "signoff/sundial_chip.limits.toml"
design = "design.json"

# Revision 6, the release: the top-metal fix of the core ring on revision
# 5, which with revisions 2 to 4 is a chain of metal fixes on the revision 1
# base. Revision 6 keeps revision 5's netlist, so equivalence and the RTL
# check judge it against the revision 5 RTL, synthesized anew.
[files]
synth = "build/rev5/synth/sundial_chip.v"
# the routed layout after the fix, with its stream, seal ring and fill
def = "build/rev6/final/sundial_chip.def"
gds = "build/rev6/final/sundial_chip.gds"

# Revision 6 holds everything of revision 5 but the TopVia2 and TopMetal2
# masks: the same netlist, cells, clock tree, pins and outline, and every
# wire and via from Metal1 to TopVia1. The check files a TopVia2 array under
# TopMetal1, the layer that the DEF names for it, so TopMetal1 is not in the
# list: the fix moves TopVia2 arrays and draws no TopMetal1. Revision 5 was held to the signed-off
# revision 1 layout, with the TopMetal grid unchanged, by its own
# sign-off and is held to its recorded checksum by make.
[frozen]
start = "build/rev5/final/sundial_chip.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1"]
reason = "revision 6 moves the inner core-ring loop's two TopMetal2 sides 2 um toward the core, with the TopVia2 arrays on them, on the revision 5 layout of the 100 MHz part, so that the ring keeps the kit's TM2.bR; nothing else changes"

# The kit's views with the pad ring's added: the I/O cells and the bond pads
# that the layout places on them.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# pad timing views, one a corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The output pads' own Liberty limits (under 2.6 pF) lie below the 10 pF
# board load of the specification, though their tables reach it.
[[timing.macro_pin]]
name = ["pad_status_*/pad", "pad_spi_miso/pad", "pad_tdo/pad"]
reason = "output pad pins drive the 10 pF board load, beyond the pad's max_capacitance but within its tables"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the four chains from scan_in after placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
to = ["u_core.u_clkrst.u_*_reset.stage1_q", "u_core.u_clkrst.u_*_reset.stage2_q"]
reason = "each reset pin clears the first stage of two-flop reset synchronizers, which release on their own clock; in the clk domain the second stage has no reset (revision 3), so rst_n and trst_n also assert there at a clk edge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_core.u_tap.*"]
reason = "IEEE 1149.1 defines TRST* as an asynchronous reset of the TAP to Test-Logic-Reset, and the test host times its release against TCK"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
reason = "spi_cs_n clears only the SPI framing, and the host moves it at least half an SCLK period away from the rising edges (Sundial-TGH interface, section SPI), so the constraints time it as an SCLK input"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.command_toggle", "u_core.u_tap.bist_request_toggle"]
reason = "request toggles from the host and the TAP, each taken by an sd_sync into clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command_kind", "u_core.u_spi.command_address", "u_core.u_spi.command_data"]
to = ["u_core.u_regs.host_kind", "u_core.u_regs.address", "u_core.u_regs.host_data"]
reason = "the held command changes only with the toggle, and the register file loads it on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.response_data"]
to = ["u_core.u_spi.shift_out"]
reason = "the read response is loaded at least eight SCLK periods before the SPI target takes it, and holds until the request that the same SCLK edge issues"

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.run", "u_core.u_mbist.done", "u_core.u_mbist.pass", "u_core.u_mbist.refused", "u_core.u_mbist.fail"]
to = ["u_core.u_tap.mbist_q"]
reason = "a run starts only while READY is 1, and READY is 0 from the second cycle of a run until a clk-domain reset (BUSY, then the cycle between the run's last edge and DONE, then DONE hold it at 0), so every run starts while DONE is 0 and a result stands until that reset; the edge that ends a run drops BUSY and loads PASS and the fail bits, and DONE rises alone one clk edge later, so a capture never reads DONE beside a PASS or fail bit that is still changing"

[[crossing]]
scheme = "other"
from = ["clk", "ev0_*", "ev1_*"]
to = ["u_core.u_rx0.*.capture_q", "u_core.u_rx1.*.capture_q"]
reason = "SAMPLE and EXTEST capture the pins as they stand at Capture-DR, as IEEE 1149.1 has it; the value is read only over the TAP"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap.select_extest", "u_core.u_rx0.*.update_q", "u_core.u_rx1.*.update_q"]
to = ["u_core.u_rx0.ev_*", "u_core.u_rx1.ev_*"]
reason = "the instruction changes only in Update-IR and the update stages only in Update-DR, while the board holds the event lanes quiet for boundary test"

[decks]
# over 10,000 cells the extra rules run for over an hour on this die
extra_rules = false
