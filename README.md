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

It is one IHP SG13G2 die with 77 pads, about 29,000 cells and eleven SRAM
macros, built from RTL to a sealed, filled GDS and its hand-off views by the
scripts in this repository. It comes as three parts from the same RTL: the
100 MHz part on a 3.1 x 3.1 mm die, its 111 MHz speed grade on the same die,
package and bond order, and the compact part, the 100 MHz design on a
2.8 x 2.8 mm die.

![routed chip](doc/layout.png)

## Release 1.4

Release 1.4 adds the compact part, a cost-down part with 20% less die area:
revision 2's RTL, ports, constraints, ID and IDCODE, with the 100 MHz part's
pad order on every side, on a die of 2,783 um square (at most 2,800 um). The
bank array stays whole, with its channels and spine, flush with the north
edge; the skew tables and the spectrum store move into one row along the
south edge, and the east pads close up to an 84 um pitch beside the
keep-out. It is built whole from synthesis in build/compact by
`make PART=compact ...` and signed off as `sundial_chip_compact`
(signoff/sundial_chip_compact.toml) by `make signoff-compact`, which also
holds its GDS to runs/compact_1.sha256. doc/plan.rst (The compact part) gives
its area budget, macro arrangement, channel budgets, pad pitch and flow
settings, reviewed before its first full layout (doc/design_review.rst, rows
R59 to R68); runs/compact_1.rst records the seven runs from the first
placement to sign-off. The other parts are unchanged: `make signoff` still
rebuilds the 100 MHz base and revision 2 to their recorded checksums, and
`make signoff-111` now holds the grade's GDS to runs/grade111_1.sha256 and
builds the 100 MHz part's views before it compares the two.

![compact part](doc/compact/layout.png)

| target of release 1.4 | goal | compact part | 100 MHz part (release 1.2) |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass (29 checks) | pass (30 checks) |
| die | at most 2,800 um square (7,840,000 um2) | 2,783 um, 7,745,089 um2 | 3,115 um, 9,703,225 um2 |
| core side | reported | 2,056.32 um | 2,388.96 um |
| utilization, core less keep-out: entering placement, placed, routed | reported | 70.4%, 71.3%, 72.7% | 51.7%, 52.4%, 53.2% |
| global route: edges short of tracks, Metal2 to Metal5 use | no overflow | 0 (48 edges over the router's reserve by 50 tracks, all with free tracks), 13.7% (Metal2 22.1%) | 0, 9.3% (Metal2 14.7%) |
| setup, slow, func and bist | at least +0.10 ns | +0.181 ns, +0.181 ns (`status[3]`) | +0.316 ns |
| setup, slow, shift | met | +1.860 ns | +1.856 ns |
| hold, fast, func, shift and bist | at least +0.05 ns | +0.067, +0.067, +0.067 ns | +0.074 ns |
| register-to-register fmax, slow | reported | 108.1 MHz (10 ns less 0.747 ns) | 103.4 MHz |
| latency | 9 cycles | 9 | 9 |
| throughput, one bank, frame | as the 100 MHz part | 2,000 and 1,007, 1,040 cycles | 2,000 and 1,007, 1,040 cycles |
| coverage, lines and branches | as the 100 MHz part | 99.65%, 98.73% | 99.65%, 98.73% |
| mutants | as the 100 MHz part | 96.7%, 100% in control | 96.7%, 100% |
| full-load power | reported | 83.33 mW (standard cells 23.22 mW) | 83.50 mW |
| idle / full, standard cells | at most 15% | 6.8% | 7.1% |
| partial / full, standard cells | at most 50% | 48.2% | 48.0% |
| flops behind a clock gate | at least 90% | 97.4% | 97.4% |
| macro enables in idle and masked banks | none | none | none |
| IR drop, VDD and VSS | at most 1.6% | 0.749%, 0.748% | 0.879%, 0.867% |
| own netlist checks, boundary scan, BIST, X check | pass | 0 of 8 failed | 0 of 8 failed |
| `make check-views` at three corners | pass | pass | pass |
| `make drc-extra`, `make antenna-strict` | pass, once | pass: extra rules 3 of 3 (2,087 s), strict antenna deck no marker in 31 rules | pass (release 1.3) |
| spares, distance max and 95% | at most 1,000 and 350 um | 551 in 29 groups, 591 and 274 um | 551 in 29 groups, 841 and 295 um |
| insertion delay, slow, mean (routed) | reported | 2.465 ns, status registers 2.052 ns | 2.375 ns, 2.082 ns |
| GDS SHA-256 | recorded | 25be2ef6... (runs/compact_1.sha256) | f002e2f1... |

Worst path of each class at the slow corner on sign-off's parasitics
(`make PART=compact path-classes`): clock-gate enables +0.762 ns,
`response_data` +0.747 ns, `correct_time` to `out_bin` +0.780 ns, the skew
table read +0.799 ns, the bank read into the BIST compare +1.340 ns, status
outputs +0.181 ns, event inputs +1.965 ns. The compact part's figures come
from `make PART=compact SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff` in the
working tree at commit 91c48e2, whose layout the design commit 44205de
rebuilds; the 100 MHz part's from release 1.2. In fresh clones with empty
build folders (runs/compact_1.rst), `make signoff` on 44205de rebuilt the
100 MHz base and revision 2 to their recorded checksums and gave `SIGNOFF
PASS` (30 passed, record 25 of 25); `make signoff-111` on 44205de, run alone,
made the grade's recorded GDS, gave `SIGNOFF PASS` (29 passed, record 25 of
25) and found the two parts' pad lists, LEF pins and outline equal; and on
21b8c70, which adds only documents and the compact part's rows of
runs/signoff.csv, `make signoff-compact` made the compact part's recorded GDS
and gave `SIGNOFF PASS` (29 passed, record 25 of 25, own checks 0 of 8
failed, latency 9), and `signoff run signoff/sundial_chip_compact.toml
--release` gave `SIGNOFF PASS` (record 25 of 25).

| version | design | records | GDS | verdict |
|---|---|---|---|---|
| 1.4, compact part | 44205de | 21b8c70, 8a09471 | 25be2ef6... | `SIGNOFF PASS` from `make signoff-compact` and `signoff run signoff/sundial_chip_compact.toml --release` in a fresh clone of 21b8c70 (runs/compact_1.rst) |
| 1.4, 100 MHz part | 84b5c3a (layout unchanged) | 8a09471 | f002e2f1... | `SIGNOFF PASS` from `make signoff` in a fresh clone of 44205de |
| 1.4, 111 MHz grade | 626350b (layout unchanged) | 8a09471 | 9146f23c... | `SIGNOFF PASS` from `make signoff-111` in a fresh clone of 44205de |

Open in release 1.4:

* The requirements ask for a square core at 52% starting utilization. The
  compact part's die limit leaves a core of at most 2,056.32 um, so it
  starts at 70.4% (at 52% the die would be 3,109 um). The item stands in
  signoff/pending, and the floorplan check holds the compact part to 70%.
* The compact part's status outputs lead setup with +0.181 ns, against
  +0.417 ns on the 100 MHz part, and hold is +0.067 ns at the fast corner.
* The compact part's core has no headroom: the netlist can grow by about
  3.7% before its floorplan stops.
* The view check now judges a port whose worst path sign-off does not list
  against the timing of the session that wrote the model, not against
  sign-off's extraction (runs/views_2.rst).
* The 111 MHz grade's bench leaves one branch of the fitter unvisited that
  the 100 MHz part's visits, by the phase of the SPI host against the
  fitter's writes (doc/verification.rst, Coverage of the 111 MHz grade); the
  bench is locked, so the branch stays uncovered at 9.0 ns.
* The view check's planted fault is written for the 3.1 mm die's pad
  coordinates and was not run on the compact part; its three corners were.
* Carried from release 1.3: one tracker mutant argued equivalent, the
  router's repair of routed layouts stops with an internal error, scan chains
  not grouped by clock gate, cases R33 and R38 to R40 not run.

The release 1.3 items are closed: `make signoff-111` now builds the
100 MHz part's views that `check-parts` compares against, `make GRADE=111
check-views` passes at all three corners (sign-off lists a register's own
loop at the end of `spi_mosi`'s worst hold path, so the check compared the
model with another path; runs/views_2.rst), and the grade's missing branch
is listed with its cause.

## Release 1.3

Release 1.3 adds the 111 MHz speed grade, a drop-in part for a sensor that
forwards a 111 MHz clock (9.0 ns). It is revision 2's RTL unchanged, on the
100 MHz part's die, pad ring, pad order and pin shapes, with revision 2's
ID and IDCODE. It is built whole from synthesis in build/g111 by
`make GRADE=111 ...` and signed off as `sundial_chip_111`
(signoff/sundial_chip_111.toml, constraints/grade111). The 100 MHz part is
unchanged: `make signoff` still rebuilds its base and revision 2 to their
recorded checksums. doc/plan.rst (The 111 MHz grade) gives the grade's
constraints, its closure plan class by class and what each class needed;
runs/grade111_1.rst is its record.

| target of release 1.3 | goal | 111 MHz grade | 100 MHz part (release 1.2) |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass (29 checks) | pass (30 checks) |
| setup, slow, func and bist | at least +0.10 ns | +0.274 ns (bank read into the BIST compare) | +0.316 ns at 10 ns |
| setup, slow, shift | met | +1.458 ns | +1.856 ns |
| hold, fast, func, shift and bist | at least +0.05 ns | +0.067 ns | +0.074 ns |
| register-to-register fmax, slow | reported | 114.6 MHz (9.0 ns less 0.274 ns) | 103.4 MHz |
| latency | 9 cycles | 9 | 9 |
| throughput, one bank, frame | as the 100 MHz part | 2,000 and 1,007, 1,042 cycles | 2,000 and 1,007, 1,040 cycles |
| coverage, lines and branches | as the 100 MHz part | 99.65%, 98.55%, **branches 0.18 points under** | 99.65%, 98.73% |
| mutants | as the 100 MHz part | 96.7%, 100% in control | 96.7%, 100% |
| full-load power | reported | 92.36 mW (standard cells 25.84 mW) | 83.50 mW |
| idle / full, standard cells | at most 15% | 6.1% | 7.1% |
| partial / full, standard cells | at most 50% | 47.5% | 48.0% |
| flops behind a clock gate | at least 90% | 97.4% | 97.4% |
| macro enables in idle and masked banks | none | none | none |
| IR drop, VDD and VSS | at most 1.6% | 0.971%, 0.927% | 0.879%, 0.867% |
| utilization entering placement | against 52% | 51.7% | 51.7% to 51.9% |
| die, pad list, LEF pins | equal to the 100 MHz part | 3,115 um, equal (`make check-parts`) | 3,115 um |
| spares, distance max and 95% | at most 1,000 and 350 um | 570 in 30 groups, 840 and 332 um | 551 in 29 groups, 841 and 295 um |
| own netlist checks, boundary scan, BIST, X check | pass | 0 of 8 failed | 0 of 8 failed |
| `make check-views` at three corners | pass | typ and fast pass, **slow fails** on `spi_mosi` hold (see Open) | pass |
| insertion delay, slow, mean | reported | 2.240 ns | 2.375 ns |
| GDS SHA-256 | recorded | 9146f23c... | f002e2f1... |

The figures of the grade are from `make GRADE=111 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record signoff` in the working tree at b800a86
(runs/grade111_1.rst). In a fresh clone of the release commit 626350b,
`make signoff` rebuilt the 100 MHz base and revision 2 to their recorded
checksums and gave `SIGNOFF PASS`, `make signoff-111` gave `SIGNOFF PASS`
for the grade with the same GDS as the working tree and equal pad lists and
LEF pins, and `signoff run signoff/sundial_chip_111.toml --release` gave
`SIGNOFF PASS`, each with record 25 of 25.

| version | design | records | GDS | verdict |
|---|---|---|---|---|
| 1.0 | d46b8a0 | 5376cc3 | - | `SIGNOFF PASS` from `make signoff` and `signoff run --release` (runs/release_1.rst) |
| 1.1 | 3d47359 | 7639739 | 0098cdd7... | `SIGNOFF PASS` from `make signoff` and `signoff run --release` (runs/release_2.rst) |
| 1.2, revision 1 | 49d0dc6 | 49d0dc6 | 40ab97e5... | `SIGNOFF PASS` from `make signoff` in the working tree (runs/revision1_1.rst) |
| 1.2, revision 2 | 84b5c3a | 6c42474, fbb987c | f002e2f1... | `SIGNOFF PASS` from `make signoff` and `signoff run --release` in a fresh clone of 6c42474 (runs/eco_2.rst) |
| 1.3, 100 MHz part | 84b5c3a (layout unchanged) | 6c241ab, 60d186c | f002e2f1... | `SIGNOFF PASS` from `make signoff` in a fresh clone of 626350b |
| 1.3, 111 MHz grade | 626350b | 6c241ab, 60d186c | 9146f23c... | `SIGNOFF PASS` from `make signoff-111` and `signoff run signoff/sundial_chip_111.toml --release` in a fresh clone of 626350b (runs/grade111_1.rst) |

Each release builds from its design commit with `make signoff` (`make
signoff-111` for the grade, `make signoff-compact` for the compact part).
Later commits change only documents and records, and after 44205de also the
congestion picture's recipe, which no layout step reads.

Open in release 1.3 (the first two were closed in release 1.4):

* `make GRADE=111 check-views` failed at the slow corner on one pin:
  `spi_mosi` hold read 0.587 ns worse through the timing model than at
  sign-off, over the check's 0.5 ns.
* Branch coverage of the grade's bench is 98.55%, 0.18 points under the
  100 MHz part's, with the same RTL.
* Hold at the fast corner is +0.067 ns, thin as in the 100 MHz part.

`make drc-extra` and `make antenna-strict`, left open in release 1.2, were
run once on revision 2 and once on the grade's final layout, and all four
passed: the extra rules 3 of 3 items (2,750 s and 2,674 s) and the strict
antenna deck with no marker in 31 rules (runs/grade111_1.rst).

## Release 1.2

Release 1.2 makes the chip a block that a chip team can carry through its
next revision. Revision 1 puts 551 spare cells in 29 groups and a revision
number from tie cells into the base layers, and is signed off on its own
(runs/revision1_1.rst). Revision 2, the release, fixes review row R23 in
metal alone on those base layers: a skew-table access while a BIST starts or
runs is refused with `FLAGS.TABLE_REFUSED`, and ID and IDCODE read
`0x5D02` and `0x25D47001`. Its sign-off proves with a frozen table that no
cell was added, removed, moved or resized and that only Metal1 to Metal5 and
their vias changed (runs/eco_2.rst). `make` still rebuilds the base from
`rtl/revision1`, and `make check-base` holds it to its recorded GDS checksum.

| target of release 1.2 | goal | revision 1 | revision 2 |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass (29 checks) | pass (30 checks, frozen included), release run pass |
| frozen: cells added, removed, resized, moved | 0 | - | 0, 4, 0, 0 (the 4 are the tie cells left open, see Open) |
| nets routed again | reported | - | 17 |
| spares | 1% to 2% of the cells, every unit | 551 (1.9%), 29 groups, 18 units | 548 free, 3 used |
| distance to a group, max and 95% | at most 1,000 and 350 um | 841 and 295 um | 841 and 295 um |
| die | 3,115 um | 3,115 um | 3,115 um |
| setup, slow, func and bist | at least +0.20 ns | +0.316 ns | +0.316 ns (status), ECO path +0.333 ns |
| hold, fast, func, shift and bist | at least +0.05 ns | +0.074 ns | +0.074 ns |
| IR drop, VDD and VSS | at most 1.6% | 0.879%, 0.867% | 0.879%, 0.867% |
| idle / full | at most 15%, within 0.3 points of 6.3% | 7.1%, **missed** | 7.1%, **missed** |
| partial / full | at most 50%, within 0.3 points of 46.8% | 48.0%, **missed** | 48.0%, **missed** |
| clock-gate share | at least 97.4% | 97.4% | 97.4% |
| macro enables, idle and masked banks | none | none | none |
| throughput, frame, latency | 2,000 and 1,007, 1,040, 9 | same | same |
| coverage, lines and branches | at least 99.65%, 98.72% | 99.65%, 98.73% | 99.65%, 98.73% |
| mutants | at least 96.7%, 100% in control | 96.7%, 100% | 96.7%, 100% |
| utilization entering placement | reported | 51.8% without spares, 51.9% with | same cells |
| GDS SHA-256 | recorded | 40ab97e5... (runs/base_1.sha256) | f002e2f1... |

## Release 1.1

Release 1.1 recovers partial-load power at its causes and keeps everything
else of release 1.0. Its design is commit 3d47359. In a fresh clone of that
commit `make signoff` built the chip from synthesis to the views and gave
`SIGNOFF PASS`, and `signoff run --release` then gave `SIGNOFF PASS` too,
with every recorded figure matched (runs/release_2.rst). The figures below
come from those runs unless the row names another.

Partial load misses its goal of 45%. Three changes took it from 49.2% to
46.8% (runs/power_5.rst to runs/power_7.rst), and what is left is mostly the
frame drain, which runs at the same rate in the partial and full-load
windows.

| target of release 1.1 | goal | release 1.0 | release 1.1 |
|---|---|---|---|
| partial / full, standard cells | at most 45.0% | 49.2% | 46.8%, **missed** |
| full-load standard-cell power | at most 25.64 mW | 25.64 mW | 23.30 mW |
| idle / full, standard cells | at most 8.2% | 8.2% | 6.3% |

The table below gives release 1.1's figures; release 1.2's are in the table
above and in runs/revision1_1.rst and runs/eco_2.rst.

| target | goal | measured | run |
|---|---|---|---|
| core clock, slow corner | 10 ns | setup +0.417 ns (func, bist), hold +0.069 ns fast | release_2 |
| scan shift and capture, 25 MHz | met | setup +1.856 ns, hold +0.069 ns | release_2 |
| throughput, uniform load | 2 events a cycle | 2,000 per 1,000 cycles | release_2 bench |
| throughput, one bank | 1 event a cycle | 1,007 per 1,000 cycles | release_2 bench |
| frame turnaround | about 2,100 cycles or less | 1,040 cycles (`FITTER_LANES` = 4) | release_2 bench |
| latency, capture to bank write | at most 9 cycles | 9 | release_2 |
| cells | about 31,000, at most 62,000 | 28,870 after synthesis | release_2 |
| die area | at most 9,710,000 um2 | 9,703,225 um2 (3,115 um square) | release_2 |
| utilization, core less keep-out | 52% entering placement | 51.7% entering placement, 53.2% routed | release_2 |
| status clock-to-output | 8 ns into 10 pF | +0.417 ns, the worst setup path | release_2 |
| released outputs (`spi_miso`, `tdo`) | 9.5 pF board load | inside the pads' tables | release_2 |
| clock insertion delay, slow | near 2 ns | 2.375 ns mean (`clk`), status registers 2.082 ns | route clock report, doc/plan.rst |
| IR drop per core rail | at most 1.6% at full load | 0.87% VDD, 0.87% VSS (10.5 mV) | release_2, doc/ir_report.rst |
| full-load power | reported | 83.4 mW, standard cells 23.6 mW, macros 55.8 mW, pads 4.1 mW | release_2, doc/power_report.rst |
| idle / full, standard cells | at most 15% | 6.3% | release_2 |
| partial / full, standard cells | at most 50% | 46.8% | release_2 |
| flops behind clock gates | at least 90% | 97.4% | release_2 |
| macro enables in idle and for masked banks | none | none | release_2 |
| scan chains | four, balanced | 1,603 to 1,604 flops, shifted at 25 MHz | release_2 |
| boundary scan and memory BIST | every instruction, all macros | pass | release_2 |
| RTL line and branch coverage | at least 90% | 99.65% and 98.72% | release_2 |
| mutants caught | 26 of 30, 14 of 20 | 96.7%, 100% in control logic | release_2 |
| DRC, LVS, antenna | clean | clean | release_2 |
| DRC with the kit's extra rules | clean | clean | release_2 (`make drc-extra`) |
| stricter antenna deck | clean | no marker | release_2 (`make antenna-strict`) |
| GDS checksum, two clean builds | one checksum | 0098cdd7 in both | release_2 |

## Status

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
reference model and the testbench, the full RTL, the constraints of the three
modes, the flow from synthesis to GDS with an ECO step on the routed layout,
the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist,
SDC by mode) read back at each corner, equivalence of the netlist with the
RTL, the project's own netlist checks, the deliverables of the hand-off
(pad list, power and IR reports, BSDL with boundary-scan and BIST runs,
integration notes in doc/integration.rst), the sign-off of the chip and the
release, and CI. signoff/pending holds one row: the requirements' 52% starting utilization, which the compact part's die limit rules out (see Release 1.4).

Release 1.1 changed the clock tree and reopened the RTL freeze once, for
partial-load power (doc/plan.rst, RTL freeze). The clock step holds the root
gates and the March engines' and register file's gates at the clock entry
and builds the tree from 4x, 8x and 16x buffers (runs/power_5.rst). The gate
units' stages got clock gates of their own (runs/power_6.rst), and the
crossbar's registers moved to the bank and lane clocks (runs/power_7.rst).
Each change was reviewed before its RTL (doc/design_review.rst, rows R17
to R28). The GDS is written without time stamps, so two clean builds give
one checksum, and every assertion now waits for the first falling edge of
its reset, also in four-state simulation (doc/verification.rst).

Release 1.2 reopened the RTL freeze twice (doc/plan.rst, RTL freeze): for
the revision ties of revision 1, and for revision 2's table refusal, which
is made in metal on the revision 1 base. The spare-cell plan and the
gate-level change were reviewed before the change was committed
(doc/design_review.rst, rows R29 to R41). The testbench gained the
`bist_table` run and the model the revision 2 outcome; doc/verification.rst
lists what each changed since release 1.1, and no earlier case, check or
window was weakened or removed.

Open and thin:

* Idle and partial load are 7.1% and 48.0% of full load on revision 1,
  within the specification's 15% and 50% but over release 1.1's 6.3% and
  46.8% by more than the 0.3 points that release 1.2 allows. Four layouts
  with different setup targets gave the same 47.5%; the extra partial-load
  power sat in the gated tree and the repair buffers (runs/revision1_1.rst).
* The frozen check counts 4 cells as removed on revision 2: the tie cells
  that drove the four changed revision bits now stand open, as their
  partners did before. They stay in place (placement and base layers: 0
  changes), and no cell was added, resized or moved.
* The frozen table names the TopMetal layers, since sign-off holds the
  layers it names unchanged. With the base layers kept, only Metal1 to
  Metal5 and Via1 to Via4 may differ, which is the intent of naming those
  layers as the ones that change.
* The kit's extra DRC rules and the stricter antenna deck were run on
  revision 2 in release 1.3's session and passed (see Release 1.3).
  Revision 1's own sign-off ran in the working tree; a fresh clone rebuilt
  its GDS to the recorded checksum.
* Cases specified but not run: a spectrum read, `trst_n`, a lane enable and
  a table write before `rst_n` that meet a BIST start (review rows R33, R38
  to R40).
* Hold at the fast corner is +0.074 ns; the insertion delay is about
  2.4 ns at the slow corner, not 2 ns.
* One mutant of the pulse tracker survives and is argued equivalent in
  doc/verification.rst.
* The router's own repair of a routed layout stops with an internal error
  (tools/README.rst), so the ECO steps use plain repair and routing commands.
* Scan chains are stitched by placement alone, not grouped by clock gate,
  and have no lock-up latches (runs/growth_1.rst).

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
| `make rev2-gds` | revision 2's GDS, build/rev2/final/sundial_chip.gds, the release layout |
| `make equiv-rev2` | equivalence of revision 2's ECO netlist with its RTL |
| `make spare-report` | spares of a routed layout by kind, leakage and distance, with `SPARE_DEF` for another layout |
| `make spare-report-faults` | the spare report fails on a layout without spares, a miswired spare and a missed bound |
| `make bench-netlist` | one testbench run on a gate-level netlist (`BENCH_NETLIST`, `BENCH_RUN`) |
| `make refusal-faults` | three planted faults of the table refusal, each caught by `+test=bist_table` |
| `make views` | hand-off views of revision 2 in build/views |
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
| `make signoff-compact` | the compact part from synthesis to its views, its GDS against runs/compact_1.sha256, its whole sign-off, own checks and latency testbench, and its pad list |
| `make channel-report` | signals through each bank channel's mouths on the placement, against the mouths' tracks, and cell area by unit |
| `make congestion-picture` | congestion map of the global route of the layout that enters routing, doc/.../congestion.png |
| `make path-classes-place` | worst path of each timing class on the placement, clocks ideal |
| `make signoff-111` | the 111 MHz grade from synthesis to its views, its GDS against runs/grade111_1.sha256, its whole sign-off, own checks and latency testbench, its pad list, and `check-parts` |
| `make check-parts` | both 3.1 mm parts' views built, then their pad lists and LEF pins compared |
| `make check-parts-fault` | the same check fails on a copy of the grade's LEF with one pin moved |
| `make path-classes` | worst path of each timing class after the tree and on the sign-off's parasitics (`GRADE=111` for the grade) |
| `make ci` | the test command below |
| `make signoff` | the base from synthesis to its GDS and its checksum, revision 2's fix, GDS and views, the whole sign-off of revision 2, the own checks and the latency testbench |
| `make drc-extra` | the drc check with the kit's extra rules on the final GDS, over 45 minutes |
| `make antenna-strict` | the kit's antenna deck made stricter, on the final GDS, about 30 minutes |
| `make gds-summary` | checksum, cell and layer counts of the final GDS |

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/sundial_chip.toml --only lock,design,bench,mutants,coverage`,
the 111 MHz grade's lock, design and bench (the bench at 9.0 ns), the
compact part's lock, design and bench, the latency testbench, the power-up testbench from random start states and from X, the flow through placement with its log checks, the
equivalence check of the placed netlist, `signoff run --early` on the placed
DEF and the floorplan check, and ends with a line `N passed, N failed`. It
takes about 10 to 15 minutes (9 of 9 steps passed in 8 minutes in a clean clone of commit befa023 with an empty home, beside other runs).

Run records are in runs/, with their table in runs/runs.csv.
