# Sundial-TGH

Sundial-TGH is a time-gated histogram processor for the SPAD line sensor of
a handheld Raman spectrometer. The sensor forwards two time-stamped photon
events a cycle with its 100 MHz clock. The chip corrects each timestamp for
its column's skew and for the drifting laser-pulse centroid, counts it into
one of 32 time bins of its column in double-buffered histogram memories, and
between frames fits and subtracts the fluorescence tail of every column. The
host reads the 256-word spectrum, the registers and the tables over SPI, and
an IEEE 1149.1 TAP gives boundary scan over the event pins and memory BIST
of the eleven SRAMs. It is one IHP SG13G2 die with 77 pads, about 29,000
cells after synthesis (against an estimate of about 31,000) and eleven SRAM
macros, built from RTL to a sealed, filled GDS and its hand-off views by the
scripts in this repository. It comes as three parts from the same RTL: the
100 MHz part on a 3.1 x 3.1 mm die, its 111 MHz speed grade on the same die,
package and bond order, and the compact part, the 100 MHz design on a 2.8 x
2.8 mm die. Every part ships as revision 3, a metal-only fix of its
revision 2 layout.

![routed chip, 100 MHz part](doc/layout.png)

## Release 1.5

Release 1.5 is revision 3 of every part: one metal-only fix, made on each
part's routed revision 2 layout, that gives one outcome to the four cases
where a host request meets a BIST or a reset (review rows R33, R38, R39 and
R40). A `SPECTRUM` read while a BIST starts or runs is refused with
`FLAGS.TABLE_REFUSED`, a `CTRL` write that enables a lane refuses a BIST
request taken in the same cycle, and `rst_n` and `trst_n` take effect at a
`clk` edge, so a table write taken just before `rst_n` falls completes and a
BIST request taken as `trst_n` falls runs. Host software no longer needs the
four rules that revision 2 asked of it (doc/interface.rst, Revisions). `ID`
reads `0x5D03` and the IDCODE is `0x35D47001` on every part. The change is
written once (flow/revision3_change.tcl), uses 14 or 15 spare cells a part,
adds, moves or resizes no cell and changes only Metal1 to Metal5 and Via1 to
Via4 (runs/eco_3.rst). Each part's revision 2 is first rebuilt from committed
files and held to its recorded checksum. In three fresh clones of 04376e6,
each with an empty build folder and home, `make signoff`, `make signoff-111`
and `make signoff-compact` rebuilt the 100 MHz base and every revision 2 and
revision 3 GDS equal to its record and gave `SIGNOFF PASS` with record 25 of
25, and `signoff run ... --release` gave `SIGNOFF PASS` for all three
configurations (runs/eco_3.rst, Fresh clones).

| target (revision 3) | goal | 100 MHz part | 111 MHz grade | compact part |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS`, `[frozen]` on the base | pass (30 checks), frozen on revision 1's base | pass (30 checks), frozen on revision 2 | pass (30 checks), frozen on revision 2 |
| frozen: cells added, removed, resized, moved; nets rerouted | base layers and placement unchanged | 1, 4, 0, 0; 54 | 1, 2, 0, 0; 43 | 1, 2, 0, 0; 40 |
| die | at most 9,710,000 um2, compact part at most 2,800 um square | 3,115 um, 9,703,225 um2 | 3,115 um, pad list and LEF pins equal to the 100 MHz part's | 2,783 um, 7,745,089 um2 |
| utilization entering placement, core less keep-out | 52% | 51.7% | 51.7% | 70.4%, **pending** (see Open) |
| setup, slow, func and bist | at least +0.10 ns, at most 0.05 ns under revision 2 | +0.315 ns (rev. 2 +0.316) | +0.274 ns at 9.0 ns (+0.274) | +0.181 ns (+0.181) |
| setup, slow, shift | met | +1.856 ns | +1.458 ns | +1.860 ns |
| hold, fast, func, shift and bist | at least +0.05 ns | +0.072 ns | +0.067 ns | +0.067 ns |
| register-to-register fmax, slow | reported | 103.4 MHz | 114.6 MHz | 108.0 MHz |
| latency, capture to bank write | at most 9 cycles | 9 | 9 | 9 |
| events per 1,000 cycles (uniform, one bank), frame | 2,000 and 1,000, about 2,100 cycles or less | 2,000 and 1,007, 1,040 cycles | 2,000 and 1,007, 1,042 cycles | 2,000 and 1,007, 1,040 cycles |
| coverage, lines and branches | at least 90%, as revision 2 | 99.65%, 98.73% | 99.65%, 98.55% | 99.65%, 98.73% |
| mutants caught, all and control logic | 26 of 30, 14 of 20; as revision 2 | 29 of 30, 20 of 20 (28 when mutant 17's proof runs out on a loaded machine) | 29 of 30, 20 of 20 (28 loaded) | 29 of 30, 20 of 20 (28 loaded) |
| full-load power, typical corner | reported | 83.51 mW | 92.36 mW | 83.33 mW |
| idle / full, standard cells | at most 15%, within 0.3 points of revision 2 | 7.1% | 6.1% | 6.8% |
| partial / full, standard cells | at most 50%, within 0.3 points of revision 2 | 48.0% | 47.5% | 48.2% |
| flops behind a clock gate | at least 90% | 97.4% | 97.4% | 97.4% |
| macro enables in idle and masked banks | none | none | none | none |
| IR drop, VDD and VSS | at most 1.6% | 0.879%, 0.867% | 0.971%, 0.927% | 0.749%, 0.748% |
| own netlist checks, boundary scan (IDCODE `35d47001`), BIST, X check | pass | 0 of 8 failed | 0 of 8 failed | 0 of 8 failed |
| `make check-views` at three corners, its planted fault | pass, fails as it must | pass, fails | pass, fails | pass, fails |
| `make drc-extra`, `make antenna-strict` | pass, once | pass | pass | pass |
| revision 3 cases (R33, R38 to R40) on the final netlist | pass on revision 3, fail on revision 2 | pass, 71 failures on revision 2 | pass at 9.0 ns, 63 on revision 2 | pass, 71 on revision 2 |
| spares left | every kind within 1,000 and 350 um (95%) of the logic | pass, 533 free | OR2 at 370 um (95%), **open** | BUF4 at 402 um (95%), **open** |
| clock arrival, slow, mean | reported | 2.525 ns | 2.376 ns | 2.648 ns |
| figures from | | `make signoff` in a fresh clone of 04376e6, equal to the working tree's at 154a618 but for mutants (runs/eco_3.rst) | `make signoff-111` in a fresh clone of 04376e6, the same | `make signoff-compact` in a fresh clone of 04376e6, the same |

Open in release 1.5:

* The requirements ask for a square core at 52% starting utilization. The
  compact part's die limit leaves a core of at most 2,056.32 um, so it
  starts at 70.4% (at 52% the die would be 3,109 um). The item stands in
  signoff/pending, and the floorplan check holds the compact part to 70%.
* A refused `SPECTRUM` read returns the word of the read command before it,
  not 0 as a refused table read does: synthesis left the response mux free
  for that case, and a 0 would take a spare gate on each of the 16 response
  bits (doc/plan.rst, Revision 3).
* After revision 3, the free OR2 spares on the grade and the free BUF4
  spares on the compact part lie farther than the plan's 350 um from 5% of
  the logic (`make spare-report` fails on that kind), so a later fix that
  needs one there takes it from farther away.
* The compact part's status outputs lead setup with +0.181 ns, and its core
  has no headroom: the netlist can grow by about 3.7% before its floorplan
  stops. Hold at the fast corner is +0.067 to +0.072 ns on every part.
* Mutant 17 is proved equivalent by sign-off near its time limit, so a
  loaded machine counts it as survived (28 of 30). The store's new read
  enable shows at no pin after a passing BIST, so its planted fault is not
  caught (`make errata-faults`, doc/verification.rst).
* The TAP, core and hard resets' second synchronizer stage samples a first
  stage cleared at any time; about one `clk` period is left for it to
  resolve, an estimate, not a computed failure rate (review row R74). Their
  reset pins are held high by one spare tie cell, 207 and 201 um away on the
  grade and the compact part, a long weakly held net (R75).
* The view check judges a port whose worst path sign-off does not list
  against the timing of the session that wrote the model. The grade's bench
  leaves one branch of the fitter unvisited (doc/verification.rst). One
  pulse-tracker mutant is argued equivalent. The router's own repair of a
  routed layout stops with an internal error (tools/README.rst), so the ECO
  steps use plain repair and routing commands. Scan chains are stitched by
  placement alone, not grouped by clock gate, and have no lock-up latches.

## Releases

| release | part | design | records | GDS SHA-256 | sign-off |
|---|---|---|---|---|---|
| 1.5 | 100 MHz part, revision 3 | 154a618 | 5ae7619 | ebc6f158d728ff265b653580b9f5d7d363281b2f38c1d4d9d5bccc95793dacb6 (runs/rev3_100mhz.sha256) | `SIGNOFF PASS` from `make signoff` and `signoff run signoff/sundial_chip.toml --release` in a fresh clone of 04376e6 (runs/eco_3.rst) |
| 1.5 | 111 MHz grade, revision 3 | 154a618 | 5ae7619 | 61598efd67463e3f931e40b63589febea664639de6a363547ec3c140970085b7 (runs/rev3_grade111.sha256) | `SIGNOFF PASS` from `make signoff-111` and `signoff run signoff/sundial_chip_111.toml --release` in a fresh clone of 04376e6 (runs/eco_3.rst) |
| 1.5 | compact part, revision 3 | 154a618 | 5ae7619 | 30f17fd1c63561a35e593b5f6eb247d5d242d1f7c505aa8b14516dde9cbe9c07 (runs/rev3_compact.sha256) | `SIGNOFF PASS` from `make signoff-compact` and `signoff run signoff/sundial_chip_compact.toml --release` in a fresh clone of 04376e6 (runs/eco_3.rst) |
| 1.4 | compact part | 44205de | 21b8c70, 8a09471 | 25be2ef6ad4d0a2370b2550fb82367c20eb8d6e4eb4bff75b5c8a44700957066 (runs/compact_1.sha256) | `SIGNOFF PASS` from `make signoff-compact` and `signoff run signoff/sundial_chip_compact.toml --release` in a fresh clone of 21b8c70 (runs/compact_1.rst) |
| 1.4 | 100 MHz part | 84b5c3a (layout unchanged) | 8a09471 | f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae | `SIGNOFF PASS` from `make signoff` in a fresh clone of 44205de |
| 1.4 | 111 MHz grade | 626350b (layout unchanged) | 8a09471 | 9146f23ccd9d3dea230f91a9a231a3aaffdaf85ab6bf247f3c0dfa094fe56d30 | `SIGNOFF PASS` from `make signoff-111` in a fresh clone of 44205de |
| 1.3 | 100 MHz part | 84b5c3a (layout unchanged) | 6c241ab, 60d186c | f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae | `SIGNOFF PASS` from `make signoff` in a fresh clone of 626350b |
| 1.3 | 111 MHz grade | 626350b | 6c241ab, 60d186c | 9146f23ccd9d3dea230f91a9a231a3aaffdaf85ab6bf247f3c0dfa094fe56d30 (runs/grade111_1.sha256) | `SIGNOFF PASS` from `make signoff-111` and `signoff run signoff/sundial_chip_111.toml --release` in a fresh clone of 626350b (runs/grade111_1.rst) |
| 1.2 | revision 2, the 100 MHz part | 84b5c3a | 6c42474, fbb987c | f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae (runs/eco_2.rst) | `SIGNOFF PASS` from `make signoff` and `signoff run --release` in a fresh clone of 6c42474 (runs/eco_2.rst) |
| 1.2 | revision 1, the base | 49d0dc6 | 49d0dc6 | 40ab97e5f425d6f558b357967e293f2f66c6ad7e65423802ee059430c056e316 (runs/base_1.sha256) | `SIGNOFF PASS` from `make signoff` in the working tree (runs/revision1_1.rst) |
| 1.1 | 100 MHz part | 3d47359 | 7639739 | 0098cdd7579d4492987d2389e9d31966c93d05f6c71697dc836f852290250ffc (runs/release_2.rst) | `SIGNOFF PASS` from `make signoff` and `signoff run --release` (runs/release_2.rst) |
| 1.0 | 100 MHz part | d46b8a0 | 5376cc3 | none, it differed from one clone to the next (runs/release_1.rst) | `SIGNOFF PASS` from `make signoff` and `signoff run --release` (runs/release_1.rst) |

Each release builds from its design commit with `make signoff` (`make
signoff-111` for the grade, `make signoff-compact` for the compact part).
Later commits change only documents, records and checks that no layout step
reads. Every `make signoff` rebuilds the layouts that its part's revision 3
stands on and holds each to its record: the 100 MHz part's revision 1 base
(runs/base_1.sha256) and revision 2 (runs/rev2_1.sha256), the grade's and
the compact part's revision 2 (runs/grade111_1.sha256, runs/compact_1.sha256),
then revision 3 (runs/rev3_*.sha256).

## Documents

| document | contents |
|---|---|
| doc/interface.rst | the specification: pads, ports, registers and what is seen at them |
| doc/plan.rst | the plan: units, floorplan, clocking, budgets, the 111 MHz grade and the compact part |
| doc/design_review.rst | the review's failing cases and their fixes |
| doc/verification.rst | testbench, coverage, mutants and the changes of each revision |
| doc/integration.rst | integration notes by part: supplies, clock and resets, board loads, views |
| doc/pads.rst, doc/power_report.rst, doc/ir_report.rst | pad list, power and IR reports of the 100 MHz part (doc/grade111 and doc/compact for the other parts) |
| doc/release_notes.rst | each release's targets, figures, runs and open items |
| runs/ | a record of each run that decided something, with their table in runs/runs.csv |
| tools/README.rst | the tools, their versions and which step each one runs |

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
| `make gds` | the revision 1 base after the ECO step, build/final/sundial_chip.gds |
| `make check-base` | the base's GDS against runs/base_1.sha256 |
| `make rev2-synth` | synthesis of the revision 2 RTL, build/rev2/synth |
| `make rev2-eco` | the metal fix on the base (flow/metal_eco.tcl, flow/revision2_change.tcl), build/rev2/eco |
| `make rev2-gds` | revision 2's GDS, build/rev2/final/sundial_chip.gds, the base of revision 3 |
| `make equiv-rev2` | equivalence of revision 2's ECO netlist with its RTL |
| `make check-rev2` | revision 2's GDS against its record (runs/rev2_1.sha256, or the grade's and compact part's record) |
| `make rev3-synth`, `make rev3-eco`, `make rev3-gds` | revision 3: synthesis of its RTL, the metal fix on revision 2 (flow/revision3_change.tcl), its GDS in build/rev3/final, the release layout |
| `make equiv-rev3` | equivalence of revision 3's netlist with its RTL |
| `make check-rev3` | revision 3's GDS against runs/rev3_*.sha256 |
| `make check-rev3-change`, `make rev3-change-record` | the gate-level change against flow/revision3/change_*.txt, or that record written anew |
| `make errata-faults` | planted faults of revision 3's terms, each caught by the revision 3 runs but the store's read enable |
| `make check-grade-constraints`, `make check-grade-constraints-fault` | the grade's constraints against their regeneration from the 100 MHz files and constraints/grade111/figures.txt, and that check failing on three bad inputs |
| `make spare-report` | spares of a routed layout by kind, leakage and distance, with `SPARE_DEF` for another layout |
| `make spare-report-faults` | the spare report fails on a layout without spares, a miswired spare and a missed bound |
| `make bench-netlist` | one testbench run on a gate-level netlist (`BENCH_NETLIST`, `BENCH_RUN`) |
| `make refusal-faults` | three planted faults of the table refusal, each caught by `+test=bist_table` |
| `make views` | hand-off views of revision 3 in build/views |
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
| `make GRADE=111 TARGET` | any target above for the 111 MHz grade, in build/g111, with its constraints and docs in doc/grade111 (`PART=111` is the same) |
| `make PART=compact TARGET` | any target above for the compact part, in build/compact, with its docs in doc/compact |
| `make signoff-compact` | the compact part from synthesis to its revision 2 GDS against runs/compact_1.sha256, revision 3 and its views, its whole sign-off, own checks and latency testbench, and its pad list |
| `make channel-report` | signals through each bank channel's mouths on the placement, against the mouths' tracks, and cell area by unit |
| `make congestion-picture` | congestion map of the global route of the layout that enters routing, doc/.../congestion.png |
| `make path-classes-place` | worst path of each timing class on the placement, clocks ideal |
| `make signoff-111` | the 111 MHz grade from synthesis to its revision 2 GDS against runs/grade111_1.sha256, revision 3 and its views, its whole sign-off, own checks and latency testbench, its pad list, and `check-parts` |
| `make check-parts` | both 3.1 mm parts' views built, then their pad lists and LEF pins compared |
| `make check-parts-fault` | the same check fails on a copy of the grade's LEF with one pin moved |
| `make path-classes` | worst path of each timing class after the tree and on the sign-off's parasitics (`GRADE=111` for the grade) |
| `make ci` | the test command below |
| `make signoff` | the base from synthesis to its GDS and its checksum, revision 2's fix and its checksum, revision 3's fix, change record, checksum, equivalence and views, the whole sign-off of revision 3, the own checks and the latency testbench |
| `make drc-extra` | the drc check with the kit's extra rules on the final GDS, over 45 minutes |
| `make antenna-strict` | the kit's antenna deck made stricter, on the final GDS, about 30 minutes |
| `make gds-summary` | checksum, cell and layer counts of the final GDS |

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sundial_chip.toml --only lock,design,bench,mutants,coverage`,
the 111 MHz grade's lock, design and bench (the bench at 9.0 ns), the
compact part's lock, design and bench, the latency testbench, the power-up testbench from random start states and from X, the flow through placement with its log checks, the
equivalence check of the placed netlist, `signoff run --early` on the placed
DEF, the floorplan check and the grade's constraints check, and ends with a
line `N passed, N failed`. It
takes about 10 to 15 minutes (10 of 10 steps passed in 9 minutes in a clean clone of commit 507d795 with an empty home).

Run records are in runs/, with their table in runs/runs.csv.
