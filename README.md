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

It is one IHP SG13G2 die of 3.1 x 3.1 mm with 77 pads, about 28,600 cells
and eleven SRAM macros, built from RTL to a sealed, filled GDS by the
scripts in this repository.

![routed chip](doc/layout.png)

## Targets and results

Figures come from the first whole sign-off (runs/signoff_1.rst, layout of
commit 879a54e) unless the row names another run.

| target | goal | measured | run |
|---|---|---|---|
| core clock, slow corner | 10 ns | setup +0.058 ns (func, bist), hold +0.094 ns fast | signoff_1 |
| scan shift, 25 MHz | met | hold +0.041 ns, setup -7.58 ns at 40 boundary-capture endpoints (open) | signoff_1 |
| throughput, uniform load | 2 events a cycle | 2,000 per 1,000 cycles | signoff_1 bench |
| throughput, one bank | 1 event a cycle | 1,001 per 1,000 cycles | signoff_1 bench |
| frame turnaround | about 2,100 cycles or less | 1,040 cycles (`FITTER_LANES` = 4) | signoff_1 bench |
| latency, capture to bank write | at most 9 cycles | 9 | `make latency`, 30240bc |
| cells | about 31,000, at most 62,000 | 28,570 after synthesis | signoff_1 |
| utilization, core less keep-out | 52% | 52.5% | signoff_1 |
| status clock-to-output | 8 ns into 10 pF | met in func at every corner | signoff_1 |
| clock insertion delay, slow | near 2 ns | 2.54 ns (`clk`) | signoff_1 |
| IR drop per core rail | at most 1.6% at full load | VDD 2.43%, VSS 2.16% (open) | signoff_1 |
| full-load power | reported | 92.1 mW, standard cells 30.3 mW | signoff_1 |
| idle / full, standard cells | at most 15% | 13.7% | runs/checks_1.rst |
| partial / full, standard cells | at most 50% | 62.8% (open) | runs/checks_1.rst |
| flops behind clock gates | at least 90% | 96.8% | runs/checks_1.rst |
| macro enables in idle and for masked banks | none | none | runs/checks_1.rst |
| RTL line and branch coverage | at least 90% | 99.6% and 98.7% | signoff_1 |
| mutants caught | 26 of 30, 14 of 20 | 90%, 90% in control logic | signoff_1 |
| DRC, LVS | clean | LVS clean, 8 density markers (open) | signoff_1 |

## Status

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
reference model and the testbench, the full RTL, the constraints of the three
modes, the flow from synthesis to GDS, equivalence of the netlist with the
RTL, and CI.

Open, each with its row in signoff/pending:

* IR drop, because the layout feeds each core rail from one of its five pads.
* Metal2 and Metal5 fill density.
* Shift-mode setup from the event pins to the boundary capture flops, a
  constraint fault.
* The `spi_miso` and `tdo` pads see 10.25 pF, beyond the 10 pF end of every
  tri-state pad's tables in the kit.
* Standard-cell power at partial load is 62.8% of full load.

The RTL is not frozen yet, and the hand-off views other than the GDS and the
netlist are not built yet.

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
| `make latency` | latency testbench |
| `make checks` | the project's own netlist checks (scripts/checks.mk) |
| `make ci` | the test command below |
| `make signoff` | the whole sign-off of the built chip |

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sundial_chip.toml --only lock,design,bench,mutants`, the
latency testbench, the flow through placement with its log checks, the
equivalence check of the placed netlist, `signoff run --early` on the placed
DEF and the floorplan check, and ends with a line `N passed, N failed`. It
takes about 5 minutes.

Run records are in runs/, with their table in runs/runs.csv.
