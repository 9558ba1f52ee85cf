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

It is one IHP SG13G2 die of 3.2 x 3.2 mm with 77 pads, about 28,900 cells
and eleven SRAM macros, built from RTL to a sealed, filled GDS and its
hand-off views by the scripts in this repository.

![routed chip](doc/layout.png)

## Targets and results

Figures come from the whole sign-off of the frozen RTL (runs/signoff_4.rst,
layout of commit 47f33f9) unless the row names another run. Its verdict is
`SIGNOFF OPEN`: every check passes but one electrical limit of the kit's
pads, which stands in signoff/pending.

| target | goal | measured | run |
|---|---|---|---|
| core clock, slow corner | 10 ns | setup +0.268 ns (func, bist), hold +0.149 ns fast | signoff_4 |
| scan shift and capture, 25 MHz | met | setup +1.84 ns, hold +0.177 ns | signoff_4 |
| throughput, uniform load | 2 events a cycle | 2,000 per 1,000 cycles | signoff_4 bench |
| throughput, one bank | 1 event a cycle | 1,007 per 1,000 cycles | signoff_4 bench |
| frame turnaround | about 2,100 cycles or less | 1,040 cycles (`FITTER_LANES` = 4) | signoff_4 bench |
| latency, capture to bank write | at most 9 cycles | 9 | runs/checks_2.rst |
| cells | about 31,000, at most 62,000 | 28,883 after synthesis | signoff_4 |
| utilization, core less keep-out | 52% | 52.4% routed, 49.9% placed | runs/checks_2.rst |
| status clock-to-output | 8 ns into 10 pF | met in func at every corner | signoff_4 |
| clock insertion delay, slow | near 2 ns | 2.47 ns mean (`clk`), status registers 2.07 ns | signoff_4, runs/checks_2.rst |
| IR drop per core rail | at most 1.6% at full load | 0.95% (11.4 mV) | signoff_4 |
| full-load power | reported | 87.0 mW, standard cells 27.2 mW, macros 55.8 mW | signoff_4 |
| idle / full, standard cells | at most 15% | 9.8% | runs/checks_2.rst |
| partial / full, standard cells | at most 50% | 49.1% | runs/checks_2.rst |
| flops behind clock gates | at least 90% | 97.2% | runs/checks_2.rst |
| macro enables in idle and for masked banks | none | none | runs/checks_2.rst |
| RTL line and branch coverage | at least 90% | 99.6% and 98.7% | signoff_4 |
| mutants caught | 26 of 30, 14 of 20 | 96.7%, 100% in control logic | signoff_4 |
| DRC, LVS, antenna | clean | clean | signoff_4 |

## Status

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
reference model and the testbench, the full RTL, the constraints of the three
modes, the flow from synthesis to GDS with the hand-off views (GDS, LEF,
Liberty and SPEF at three corners, netlist, SDC by mode), equivalence of the
netlist with the RTL, the project's own netlist checks, and CI.

The RTL is frozen at commit 041b26d (doc/plan.rst, RTL freeze). A later RTL
change needs a reason from a report, a review or a failing test.

Open:

* The `spi_miso` and `tdo` pads see 10.25 pF (10 pF of board load and the
  pad pin), beyond the 10 pF end of the tables of every tri-state pad of the
  kit. Both outputs must be released, so no push-pull pad can stand in. The
  row stays in signoff/pending, and the verdict is `SIGNOFF OPEN`.
* Thin margins: partial load at 49.1% against 50%, and the status outputs,
  whose registers are clocked 0.34 ns early within a window of 0.5 ns.
* The insertion delay of the tree is 2.47 ns, not 2 ns. The status registers
  have their own early clock buffer instead.
* One mutant of the pulse tracker survives and is argued equivalent in
  doc/verification.rst.
* From a random start of the whole chip, assertions in the banks, the fitter
  and the frame control still fail before the first reset in the power-up
  testbench, so `make random-start` starts only the register file, its hard
  reset synchronizer and the gate units at random (doc/verification.rst).
* The kit's extra DRC rules and its stricter antenna deck were not run.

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
| `make gds` | routed chip, build/final/sundial_chip.gds |
| `make views` | hand-off views in build/views |
| `make latency` | latency testbench |
| `make random-start` | power-up testbench, and the resets and tap runs, from eight random start states |
| `make checks` | the project's own netlist checks (scripts/checks.mk) |
| `make ci` | the test command below |
| `make signoff` | the chip from synthesis to the views, the whole sign-off, the own checks and the latency testbench |

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sundial_chip.toml --only lock,design,bench,mutants,coverage`, the
latency testbench, the power-up testbench from random start states, the flow through placement with its log checks, the
equivalence check of the placed netlist, `signoff run --early` on the placed
DEF and the floorplan check, and ends with a line `N passed, N failed`. It
takes about 4 minutes.

Run records are in runs/, with their table in runs/runs.csv.
