# Sundial-TGH

Sundial-TGH is a time-gated histogram processor for the SPAD line sensor of a
handheld Raman spectrometer. The sensor forwards two time-stamped photon
events a cycle with its 100 MHz clock. The chip corrects each timestamp for
its column's skew and for the drifting laser-pulse centroid, counts it into
one of 32 time bins of its column in double-buffered histogram memories, and
between frames fits and subtracts the fluorescence tail of every column. The
host reads the 256-word spectrum, the registers and the tables over SPI. An
IEEE 1149.1 TAP gives boundary scan over the event pins and memory BIST of
the eleven SRAMs.

It is one IHP SG13G2 die of 3.1 x 3.1 mm with 77 pads, about 28,800 cells
and eleven SRAM macros, built from RTL to a sealed, filled GDS and its
hand-off views by the scripts in this repository.

![routed chip](doc/layout.png)

## Release 1.0

The figures of release 1.0 come from commit d46b8a0, and the commit that
adds its records is tagged `v1.0`. In a fresh clone of d46b8a0,
`make signoff` built the chip from synthesis to the views and gave
`SIGNOFF PASS`, and `signoff run --release` then gave `SIGNOFF PASS` too,
with every recorded figure matched (runs/release_1.rst). The figures below
come from those runs unless the row names another. Later commits change
only documents and records.

| target | goal | measured | run |
|---|---|---|---|
| core clock, slow corner | 10 ns | setup +0.220 ns (func, bist), hold +0.065 ns fast | release_1 |
| scan shift and capture, 25 MHz | met | setup +1.858 ns, hold +0.065 ns | release_1 |
| throughput, uniform load | 2 events a cycle | 2,000 per 1,000 cycles | release_1 bench |
| throughput, one bank | 1 event a cycle | 1,007 per 1,000 cycles | release_1 bench |
| frame turnaround | about 2,100 cycles or less | 1,040 cycles (`FITTER_LANES` = 4) | release_1 bench |
| latency, capture to bank write | at most 9 cycles | 9 | release_1 |
| cells | about 31,000, at most 62,000 | 28,837 after synthesis | release_1 |
| die area | at most 9,710,000 um2 | 9,703,225 um2 (3,115 um square) | release_1 |
| utilization, core less keep-out | 52% entering placement | 51.7% entering placement, 52.4% placed, 53.5% routed | release_1 |
| status clock-to-output | 8 ns into 10 pF | +0.220 ns, the worst setup path | release_1 |
| released outputs (`spi_miso`, `tdo`) | 9.5 pF board load | inside the pads' tables | release_1 |
| clock insertion delay, slow | near 2 ns | 2.29 ns mean (`clk`), status registers 2.05 ns | route clock report, doc/plan.rst |
| IR drop per core rail | at most 1.6% at full load | 0.90% VDD, 0.90% VSS (10.8 mV) | release_1, doc/ir_report.rst |
| full-load power | reported | 85.6 mW, standard cells 25.8 mW, macros 55.8 mW | release_1, doc/power_report.rst |
| idle / full, standard cells | at most 15% | 8.2% | release_1 |
| partial / full, standard cells | at most 50% | 49.2% | release_1 |
| flops behind clock gates | at least 90% | 97.2% | release_1 |
| macro enables in idle and for masked banks | none | none | release_1 |
| scan chains | four, balanced | 1,603 to 1,604 flops, shifted at 25 MHz | release_1 |
| boundary scan and memory BIST | every instruction, all macros | pass, stuck bit found in bank 2 buffer 1 | release_1, runs/tap_1.rst |
| RTL line and branch coverage | at least 90% | 99.6% and 98.7% | release_1 |
| mutants caught | 26 of 30, 14 of 20 | 96.7%, 100% in control logic | release_1 |
| DRC, LVS, antenna | clean | clean | release_1 |
| DRC with the kit's extra rules | clean | clean, 863 rules | release_1 (`make drc-extra`) |
| stricter antenna deck | clean | no marker | release_1 (`make antenna-strict`) |

## Status

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
reference model and the testbench, the full RTL, the constraints of the three
modes, the flow from synthesis to GDS with an ECO step on the routed layout,
the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist,
SDC by mode) read back at each corner, equivalence of the netlist with the
RTL, the project's own netlist checks, the deliverables of the hand-off
(pad list, power and IR reports, BSDL with boundary-scan and BIST runs,
integration notes in doc/integration.rst), the sign-off of the chip and the
release, and CI. signoff/pending is empty.

The RTL was frozen at commit 041b26d (doc/plan.rst, RTL freeze). Since then
one logic change went in with its reason (the March engines' read-data
register on their gated clock, runs/power_3.rst), and assertions got guards
that hold before the first reset, which left the netlist unchanged
(doc/verification.rst).

The layout's cell area grows 15.2% from the netlist entering placement to
the routed chip, down from 29% once the blanket 0.25 ns hold margin of the
shift-mode repair was gone (runs/growth_1.rst). The ECO step
(flow/eco.tcl, runs/eco_1.rst) times every mode on extracted wires and
repairs what misses. On the released layout nothing missed, so it passed
the layout on unchanged. Its repair was shown on a route with no hold
margin in shift mode.

Open and thin:

* Hold at the fast corner is +0.065 ns in every mode, and the status outputs
  lead setup with +0.220 ns. Their registers are clocked 0.25 ns before the
  port registers' mean, of a window of 0.5 ns (doc/plan.rst).
* The insertion delay of the tree is 2.29 ns at the slow corner, not 2 ns.
* One mutant of the pulse tracker survives and is argued equivalent in
  doc/verification.rst.
* The router's own repair of a routed layout stops with an internal error
  (tools/README.rst), so the ECO step uses plain repair and routing commands.
* Scan chains are stitched by placement alone, not grouped by clock gate,
  and have no lock-up latches (runs/growth_1.rst).
* The release run leaves out the kit's extra DRC rules, as it does for every
  design over 10,000 cells. They and the stricter antenna deck were run on
  the release layout on their own, and pass.

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
platforms in `$FLOW_HOME`, KLayout's Python module in `$PYTHON_EXE`, and
the synthesis, layout, simulation and equivalence tools that `tools/` names
(tools/README.rst gives their versions and which step each one runs). The
sign-off is the machine's `signoff` command, which this project needs and
does not contain. Only its verdict `SIGNOFF PASS` counts as signed off.

| command | result |
|---|---|
| `make synth` | netlist in build/synth |
| `make place` | placed chip, the CI's layout stage |
| `make eco` | the ECO step on the routed layout, build/eco |
| `make gds` | routed chip after the ECO step, build/final/sundial_chip.gds |
| `make views` | hand-off views in build/views |
| `make pad-list` | pad list of the final layout, doc/pads.rst, checked against the interface |
| `make check-views` | the hand-off views read back at each corner and their port slacks held to sign-off (runs/views_1.rst) |
| `make latency` | latency testbench |
| `make random-start` | power-up testbench, and the resets and tap runs, from eight random start states of the whole chip |
| `make random-start-four-state` | power-up testbench with every register starting unknown |
| `make random-start-faults` | thirteen planted RTL faults, each of which must trip its own assertion after the first reset |
| `make checks` | the project's own netlist checks (scripts/checks.mk) |
| `make tap-runs` | boundary-scan and memory BIST runs on the final netlist from doc/sundial_chip.bsdl, with a stuck-bit BIST run, timed (runs/tap_1.rst) |
| `make check-bsdl-fault` | the boundary-scan run fails on a copy of the BSDL with two cells swapped |
| `make power-report` | power at idle, partial and full load with the limits, doc/power_report.rst |
| `make ir-report` | static IR drop and pad currents from the sign-off's output, doc/ir_report.rst and the drop maps |
| `make ci` | the test command below |
| `make signoff` | the chip from synthesis to the views, the whole sign-off, the own checks and the latency testbench |
| `make drc-extra` | the drc check with the kit's extra rules on the final GDS, over 45 minutes |
| `make antenna-strict` | the kit's antenna deck made stricter, on the final GDS, about 30 minutes |
| `make gds-summary` | checksum, cell and layer counts of the final GDS |

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sundial_chip.toml --only lock,design,bench,mutants,coverage`, the
latency testbench, the power-up testbench from random start states and from X, the flow through placement with its log checks, the
equivalence check of the placed netlist, `signoff run --early` on the placed
DEF and the floorplan check, and ends with a line `N passed, N failed`. It
takes about 5 minutes (7 of 7 steps passed in a clean clone of commit 5376cc3 with an empty home).

Run records are in runs/, with their table in runs/runs.csv.
