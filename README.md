# Sundial-TGH

Sundial-TGH is a time-gated histogram processor for the SPAD line sensor of
a handheld Raman spectrometer. The sensor forwards two time-stamped photon
events a cycle with its 100 MHz clock. The chip corrects each timestamp for
its column's skew and for the drifting laser-pulse centroid, counts it into
one of 32 time bins of its column in double-buffered histogram memories, and
between frames fits and subtracts the fluorescence tail of every column. The
host reads the spectrum, the registers and the tables over SPI, and an IEEE
1149.1 TAP gives boundary scan over the event pins and memory BIST of every
SRAM. Each part is one IHP SG13G2 die built from RTL to a sealed, filled GDS
by the scripts in this repository, and every part comes from one RTL whose
column count is a parameter.

| part | columns, SRAMs, pads | die | stage |
|---|---|---|---|
| 100 MHz part | 256, 11, 77 | 3,115 um | release 1.8, revision 6, signed off |
| 111 MHz grade | 256, 11, 77 | 3,115 um, the 100 MHz part's pads | release 1.8, revision 6, signed off |
| compact part | 256, 11, 77 | 2,783 um | release 1.8, revision 6, signed off |
| 512-column part | 512, 20, 79 | 3,961 um | layout of the revision 5 RTL, `SIGNOFF PASS`, not released |

The released parts build only from the RTL as revision 5 released it
(rtl/revision5, with rtl/revision1 to rtl/revision4 for their bases and
earlier revisions; revision 6 changes no logic), and every make run holds
each released GDS to its recorded checksum. The RTL in rtl/ takes the
column count from the define `SUNDIAL_COLUMNS` (256 by default, 512 for the
512-column part) and is proved equivalent to the kept revision 5 at 256
columns (`make equiv-kept`).

![routed chip, 100 MHz part](doc/layout.png)

## Release 1.8

Release 1.8 is revision 6 of the three 256-column parts: a change of the
TopVia2 and TopMetal2 masks alone, made on each part's routed revision 5
layout (flow/ring_fix.tcl). The core ring's two loops stood 3 um apart on
their TopMetal2 sides, over the whole core width, against the 5.0 um that
the kit's recommended rule TM2.bR asks beside a line wider than 5 um. The
inner (VSS) loop's two TopMetal2 sides and their TopVia2 arrays now stand
2 um nearer the core; on the compact part the gap that this leaves to its
top VSS strap, 3.42 um, is filled, so the two make one line. The sign-off's
drc check runs the kit's deck, which passed on revision 5 and gives no
TM2.bR marker even on two plain lines 3 um apart, so the rule is measured
by the project's own check, `make tm2-check` (scripts/tm2_wide_space.py),
which every `make signoff` runs: it found the two markers on every revision
5 GDS, among them (1557.36, 346.38) and (1557.36, 2768.34) on the 100 MHz
part, and finds none on revision 6 (runs/eco_6.rst). Nothing that a pin or
register shows changes: the netlist is revision 5's, the sign-off's frozen
check holds every cell, connection and layer from Metal1 to TopVia1 to
revision 5's, and `ID` and the IDCODE read `0x5D05` and `0x55D47001` as in
revision 5. Release 1.7 (revision 5) keeps `READY` at 0 after a BIST until
the next reset. Every revision is made on the routed layout of the one
before it: `make check-records` rebuilds each part's base and every
revision and holds each GDS to its record. doc/release_notes.rst has the
release history and the open items of each release.

| part | GDS SHA-256 | sign-off |
|---|---|---|
| 100 MHz part, revision 6 | fd2d417c... (runs/rev6_100mhz.sha256) | `SIGNOFF PASS` (30 passed) from `make signoff`; `--release` (record 25 of 25) in a fresh clone of a555a13 |
| 111 MHz grade, revision 6 | c78421a9... (runs/rev6_grade111.sha256) | `SIGNOFF PASS` (30 passed) from `make signoff-111`; `--release` (record 25 of 25) in a fresh clone of a9afb90 |
| compact part, revision 6 | 93b00ea7... (runs/rev6_compact.sha256) | `SIGNOFF PASS` (30 passed) from `make signoff-compact`; `--release` (record 25 of 25) in a fresh clone of de15ec2 |

| target (revision 6) | goal | 100 MHz part | 111 MHz grade | compact part |
|---|---|---|---|---|
| die | at most 9,710,000 um2; compact at most 2,800 um | 3,115 um | 3,115 um | 2,783 um |
| utilization entering placement | 52% | 51.7% | 51.7% | 70.4%, **pending** |
| setup, slow, func and bist; shift | at least +0.10 ns; met | +0.299; +1.856 ns | +0.277 ns at 9.0 ns; +1.458 ns | +0.180; +1.860 ns |
| hold, fast, every mode | at least +0.05 ns | +0.072 ns | +0.067 ns | +0.067 ns |
| latency; events per kcycle, uniform and one bank; frame | 9; 2,000 and 1,000; at most 4,200 | 9; 2,000, 1,007; 1,040 | 9; 2,000, 1,007; 1,042 | 9; 2,000, 1,007; 1,040 |
| coverage; mutants caught | 90%; 26 of 30, 14 of 20 | 99.66/98.75%; 29, 20 | 99.66/98.75%; 29, 20 | 99.66/98.75%; 29, 20 |
| full-load power; idle and partial of full | reported; at most 15% and 50% | 83.51 mW; 7.1%, 48.0% | 92.36 mW; 6.1%, 47.5% | 83.33 mW; 6.8%, 48.2% |
| flops gated; macro enables idle and masked | 90%; none | 97.4%; none | 97.4%; none | 97.4%; none |
| IR drop, VDD and VSS | at most 1.6% | 0.879%, 0.867% | 0.971%, 0.926% | 0.749%, 0.739% |
| TM2.bR (`make tm2-check`) | no marker | none | none | none |
| spares left | every kind within 1,000 and 350 um (95%) | pass | OR2 at 370 um, **open** | BUF4 at 402 um, **open** |
| swap during a BIST; DONE beside another change | held until the run ends; never | `bist_swap` passes on the final netlist | the same at 9.0 ns | the same |
| READY after a BIST, until the reset | 0 from the run's second cycle; no event counted, every request refused | `bist_ready`, `bist_second` pass on the final netlist and fail on revision 4's | the same at 9.0 ns | the same |

The figures are from `make signoff-compact`, `make signoff` and `make
signoff-111`, each with `SIGNOFF_FLAGS=--record`, in the working tree with
the flow of 29ca0b8 (the compact part) and at 839cf16 (the others)
(runs/eco_6.rst), each also giving 0 of 8 failed own netlist checks and a
latency of 9 cycles; every GDS of the chain rebuilt equal to its record in
the same runs. The spares and the runs on the final netlist (`bist_swap`,
`bist_ready`, `bist_second`) are revision 5's (runs/eco_5.rst): revision 6
has the same netlist file and signal wiring. In fresh clones every
released GDS of the three parts rebuilt equal to its record, and `make
signoff` with `SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` with record 25
of 25 on each part.

## The 512-column part

The 512-column part is the same processor for the 512-column sensor of the
family: 21-bit events with a 9-bit column, eight histogram banks behind a
2-to-8 crossbar, two 512x16 skew tables, a spectrum store on two macros,
twenty SRAMs under BIST, 79 pads, `ID` `0x5E01` and IDCODE `0x15D48001`
(doc/interface.rst, The 512-column part; doc/plan.rst, The 512-column part).
Its RTL was frozen at 11fdf29 and reopened for revision 4's two mends of
the BIST (27d7432) and for revision 5's `READY` mend (86c7ebf). With no
released layout to fix in metal, it was laid out anew from the revision 5
RTL. The first layout, with the settings of its second run, failed sign-off
on the port window: its tree's mean arrival of 2.859 ns left no clock for
the status registers that met both their 2.35 ns output budget and the
0.5 ns window. The clock's root gates now stand 1,000 um into the core
(`CTS_ENTRY_OFFSET_UM`, 2cf41c7), which brought the mean to 2.456 ns, and
that layout gave `SIGNOFF PASS` (runs/part512_3.rst). Its core ring broke
TM2.bR as the released parts' did, so the same top-metal fix now runs
between its repair and its stream; with it the layout gives `SIGNOFF PASS`
again (29 passed, at 839cf16) and `make PART=512 tm2-check` finds no
marker (runs/eco_6.rst). The sign-off figures below come from that run and
equal runs/part512_3.rst's but for the VSS drop; the path classes and the
spares are runs/part512_3.rst's, from the same netlist and signal wiring.
It is not a release: its hand-off views, pad list, power report and extra
decks are still to be made.

| target | goal | 512-column part |
|---|---|---|
| cells after synthesis | about 36,000 estimated | 38,292 |
| core and die at 52% over the core less the keep-out | die goal locked from the first layout | 3,235.68 um core, 3,961.44 um die, 51.8% after placement |
| sign-off, whole | `SIGNOFF PASS` | `SIGNOFF PASS` (29 passed), record written |
| setup, slow, func and bist; shift | met | +0.182 ns; +1.400 ns |
| hold, fast, every mode | met | +0.059 ns |
| worst path by class, slow (final-report) | | status outputs +0.165, skew-table read +0.266, clock-gate enables +0.805, response +1.378, bank loop +1.315, crossbar to bank 7 +5.038 ns |
| port skew at `clk`, slow | at most 0.5 ns | 0.186 ns (mean 2.456 ns) |
| latency on bank 7; events per kcycle, uniform and one bank; frame | 9; 2,000, 1,000; at most 4,200 | 9; 2,000, 1,007; 2,062 cycles |
| coverage; mutants caught | 90%; 26 of 30, 14 of 20 | 99.66/99.11%; 29 of 30, 19 of 20 |
| full-load power; idle and partial of full | reported; 15% and 50% | 59.47 mW; 6.5%, 46.2% |
| flops gated; macro enables idle and masked | 90%; none | 97.9%; none |
| IR drop, VDD and VSS | at most 1.6% | 0.706%, 0.687% |
| spares | within 1,000 and 350 um (95%) | 843.3 and 293.4 um, pass |
| own netlist checks at 512 columns | pass | clock gates, X check, scan, boundary scan, BIST, power, macro enables, utilization pass |

The layout is in doc/part512/layout.png and its global route's congestion,
with the colour scale, in doc/part512/congestion.png.

## Open

* The sign-off's drc check does not see TM2.bR: the kit's deck that it
  runs gives no marker even on two plain lines 3 um apart. The project's
  own `make tm2-check` stands in for that rule; `make signoff` runs it on
  every part, but the sign-off command does not, so a `SIGNOFF PASS` alone
  does not show it. The kit's extra DRC rules passed on every
  revision 6 GDS. The stricter antenna deck was not run on revision 6 (it
  passed on every revision 5 GDS, and revision 6 adds no wire below
  TopMetal2). The clk-edge DONE
  monitor reaches into the design, which the sign-off's bench refuses, so
  it runs only in `make result-probe` and CI; the sign-off's bench checks
  DONE with one capture and one read aimed at each run's end. The non-zero
  `SPECTRUM` words that revision 3's row in the specification names were
  not reproduced by the bench before the mend.
* The 512-column part is signed off but not released: its hand-off views,
  pad list document, power report, the extra DRC rules and the stricter
  antenna deck are not yet made, and its die-area goal is still to be added
  to its limits. Its status outputs lead setup with +0.165 ns in the
  layout's own report (+0.182 ns worst at sign-off). Its latency is 9 on
  bank 7, the requirement's limit.
* The compact part starts at 70.4% utilization against the requirements'
  52%, since its die limit leaves a core of at most 2,056.32 um
  (signoff/pending; the floorplan check holds it to 70%).
* A refused `SPECTRUM` read returns the word of the read command before it,
  not 0 (doc/plan.rst, Revision 3). The free OR2 spares on the grade and BUF4
  spares on the compact part lie farther than 350 um from 5% of the logic
  (`make spare-report`).
* Mutant 17 of the 256-column draw is proved equivalent near the proof's
  time limit, so a loaded machine can count 28 of 30. The store's read enable
  shows at no pin after a passing BIST, so its planted fault is not caught.
  Two mutants of the 512-column draw and one tracker mutant are argued
  equivalent at the pins (doc/verification.rst).
* The reset synchronizers' second stage has about one `clk` period to
  resolve, an estimate (R74), and their reset pins hang on one spare tie
  cell 207 and 201 um away on the grade and the compact part (R75). The
  router's own repair of a routed layout stops with an internal error, so
  the ECO steps use plain repair and routing commands. Scan chains are
  stitched by placement, not grouped by clock gate. The grade's bench leaves
  one fitter branch unvisited.
* `duplicates --change` finds revision 6's record rule in flow/revision6.mk
  of the same shape as those of revisions 3 to 5, and the TM2.bR script's
  layout reading like scripts/gds_summary.py's.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: pads, ports, registers, TAP, and what differs on the 512-column part |
| doc/plan.rst | the plan: units, floorplan, clocking, budgets, the grade, the compact part and the 512-column part |
| doc/design_review.rst | the review's failing cases and their fixes (R79 to R90 for the 512-column part) |
| doc/verification.rst | testbench, coverage, mutants, each revision's changes and the 512-column runs |
| doc/integration.rst | integration notes by part: supplies, clock and resets, board loads, views |
| doc/release_notes.rst | the release history, each release's targets, runs and open items |
| doc/pads.rst, doc/power_report.rst, doc/ir_report.rst | pad list, power and IR of the 100 MHz part (doc/grade111, doc/compact and doc/part512 for the others) |
| runs/ | a record of each run that decided something, with their table in runs/runs.csv |
| tools/README.rst | the tools, their versions and which step each one runs |

## Building

The flow needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow
platforms in `$FLOW_HOME`, KLayout's Python module in `$PYTHON_EXE`, and
the synthesis, layout, simulation and equivalence tools that `tools/` names.
The sign-off is the machine's `signoff` command, which this project needs
and does not contain. Only its verdict `SIGNOFF PASS` counts as signed off.
`PART=111` (or `GRADE=111`), `PART=compact` and `PART=512` select the other
parts, each in its own folder under build/ with its docs under doc/.

| command | result |
|---|---|
| `make synth`, `make place`, `make gds` | netlist, placement, and the sealed, filled GDS of the part's base |
| `make signoff` | the part from synthesis to its GDS against its records, its whole sign-off, the own checks and the latency testbench (released parts: base and revisions 2 to 6, the TM2.bR check and views; `PART=512`: the first layout and the TM2.bR check) |
| `make signoff-111`, `make signoff-compact` | the grade's and the compact part's `signoff`, with their pad lists and the grade's `check-parts` |
| `make check-records`, `make check-released` | every released GDS of one part, or of all three, rebuilt from the kept RTL and compared with its record |
| `make equiv-kept` | rtl/ at 256 columns proved equivalent to the kept revision 5 RTL |
| `make equiv`, `make equiv-rev2` to `make equiv-rev5` | equivalence of a placed or fixed netlist with its RTL |
| `make rev2-eco` to `make rev6-eco`, `make rev6-gds` | the metal fixes of revisions 2 to 5 and revision 6's top-metal fix on the routed layouts |
| `make checks` | the own netlist checks: clock gates, X check, scan shift, boundary scan, BIST, power ratios, macro enables, utilization |
| `make latency` | the latency testbench (bank 7 with `PART=512`) |
| `make random-start`, `make random-start-four-state` | power-up and bench runs from random start states and from X |
| `make result-probe`, `make result-probe-fault` | the BIST runs with the clk-edge DONE monitor, and the monitor failing on revision 3's RTL |
| `make PART=512 bist-stuck-faults` | BIST with a stuck bit in a bank 6 macro and in spectrum macro 1 |
| `make place-report`, `make final-report`, `make path-classes` | slack by mode and path class on a placed or routed layout |
| `make power-report`, `make ir-report`, `make spare-report` | power, IR and spare reports into the part's docs |
| `make layout-picture`, `make congestion-picture` | layout and congestion pictures into the part's docs |
| `make views`, `make check-views`, `make pad-list` | hand-off views and their check, and the pad list |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules and a stricter antenna deck on the final GDS |
| `make tm2-check`, `make tm2-check-fault` | the kit's TM2.bR measured on the final GDS by the project's own script, and the same check failing on two lines 3 um apart |
| `make ci` | the test command below |

The test command is `make ci`, which `.ci/run` calls. It runs `signoff run
... --only lock,design,bench,mutants,coverage` for the 100 MHz part and the
512-column part, lock, design and bench for the grade (at 9.0 ns) and the
compact part, `make equiv-kept`, the latency testbench of both column
counts, the power-up testbench from random start states and from X, the
clk-edge DONE monitor at both column counts and on revision 3's RTL (where it
must fail), the flow through placement with its log checks, the placed
netlist's equivalence, `signoff run --early`, the floorplan check and the
grade's and 512-column part's constraints checks, the TM2.bR check's
fault case, and ends with a line `N passed, N failed`. In a clean clone of
a9afb90 with an empty home, 16 of 16 steps passed in 13 minutes; the
commits after it change records, reports and documents only.

Run records are in runs/, with their table in runs/runs.csv.
