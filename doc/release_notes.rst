Sundial-TGH release notes
=========================

Release history
---------------

Every release with its design and record commits, the GDS checksum and its
sign-off. Each builds from its design commit with ``make signoff`` (``make
signoff-111`` for the grade, ``make signoff-compact`` for the compact part).

.. list-table::
   :header-rows: 1

   * - release
     - part
     - design
     - records
     - GDS SHA-256
     - sign-off
   * - 1.8
     - 100 MHz part, revision 6
     - 29ca0b8
     - 29ca0b8
     - fd2d417cec60f5d25064312b80f832cfe7f10823882e2aae53962227cc2af9b8 (runs/rev6_100mhz.sha256)
     - ``SIGNOFF PASS`` from ``make signoff`` in the working tree at 839cf16, and from ``--release`` (record 25 of 25) in a fresh clone of a555a13 (runs/eco_6.rst)
   * - 1.8
     - 111 MHz grade, revision 6
     - 29ca0b8
     - 29ca0b8
     - c78421a904d802b3aaed29a6c9ec236a21ac21124f40bfc3745da6dfa38cfe03 (runs/rev6_grade111.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-111`` in the working tree at 839cf16, and from ``--release`` (record 25 of 25) in a fresh clone of a9afb90 (runs/eco_6.rst)
   * - 1.8
     - compact part, revision 6
     - 29ca0b8
     - 29ca0b8
     - 93b00ea72d599ce4b7cf4f5f66da2685e55b54fd3b55ff866ca24f620755b3ff (runs/rev6_compact.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-compact`` in the working tree with the flow of 29ca0b8, and from ``--release`` (record 25 of 25) in a fresh clone of de15ec2 (runs/eco_6.rst)
   * - 1.7
     - 100 MHz part, revision 5
     - 86c7ebf, 3d4002a
     - 3d4002a
     - b1454a2ce7f7d366955ea08b716daa3e07e9cdb878ee85001300f816fb175df1 (runs/rev5_100mhz.sha256)
     - ``SIGNOFF PASS`` from ``make signoff`` in the working tree with the design at 6765f62, and from ``--release`` (record 25 of 25) in a fresh clone of 324aa95 (runs/eco_5.rst)
   * - 1.7
     - 111 MHz grade, revision 5
     - 86c7ebf, 3d4002a
     - 3d4002a
     - 590ea5e0afe1ee2f0d3e6e7884b1b722bcef303d9081ec04375d292a5218e3f0 (runs/rev5_grade111.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-111`` in the working tree with the design at 6765f62, and from ``--release`` (record 25 of 25) in a fresh clone of 7b0a5b4 (runs/eco_5.rst)
   * - 1.7
     - compact part, revision 5
     - 86c7ebf, 3d4002a
     - 3d4002a
     - a282a8aeb9cc5134fef22b0591e4c87ae391aaa8e9b4bab0dc973b6cf60a8b3a (runs/rev5_compact.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-compact`` in the working tree with the design at 6765f62, and from ``--release`` (record 25 of 25) in a fresh clone of 7b0a5b4 (runs/eco_5.rst)
   * - 1.6
     - 100 MHz part, revision 4
     - 27d7432, d842216
     - d842216
     - b47bb65df9c23564252f24c7e9767d77bcb7e52fc9483a0cdaca47e93bdbccaf (runs/rev4_100mhz.sha256)
     - ``SIGNOFF PASS`` from ``make signoff`` in the working tree at ecfa439, and from ``--release`` (record 25 of 25) in a fresh clone of 351b2df (runs/eco_4.rst)
   * - 1.6
     - 111 MHz grade, revision 4
     - 27d7432, d842216
     - d842216
     - a3eb187dd5d81b9981f850e0c63c23b023b0ea064ea2bc1f767e5fe2206f043b (runs/rev4_grade111.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-111`` in the working tree at ecfa439, and from ``--release`` (record 25 of 25) in a fresh clone of 351b2df (runs/eco_4.rst)
   * - 1.6
     - compact part, revision 4
     - 27d7432, d842216
     - d842216
     - a3a6f2d0637c70d9bf6155e3e946a89556a06ced5184f58315dd9eec89117eb5 (runs/rev4_compact.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-compact`` in the working tree at ecfa439, and from ``--release`` (record 25 of 25) in a fresh clone of 351b2df (runs/eco_4.rst)
   * - 1.5
     - 100 MHz part, revision 3
     - 154a618
     - 5ae7619
     - ebc6f158d728ff265b653580b9f5d7d363281b2f38c1d4d9d5bccc95793dacb6 (runs/rev3_100mhz.sha256)
     - ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run signoff/sundial_chip.toml --release`` in a fresh clone of 04376e6 (runs/eco_3.rst)
   * - 1.5
     - 111 MHz grade, revision 3
     - 154a618
     - 5ae7619
     - 61598efd67463e3f931e40b63589febea664639de6a363547ec3c140970085b7 (runs/rev3_grade111.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-111`` and ``signoff run signoff/sundial_chip_111.toml --release`` in a fresh clone of 04376e6 (runs/eco_3.rst)
   * - 1.5
     - compact part, revision 3
     - 154a618
     - 5ae7619
     - 30f17fd1c63561a35e593b5f6eb247d5d242d1f7c505aa8b14516dde9cbe9c07 (runs/rev3_compact.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-compact`` and ``signoff run signoff/sundial_chip_compact.toml --release`` in a fresh clone of 04376e6 (runs/eco_3.rst)
   * - 1.4
     - compact part
     - 44205de
     - 21b8c70, 8a09471
     - 25be2ef6ad4d0a2370b2550fb82367c20eb8d6e4eb4bff75b5c8a44700957066 (runs/compact_1.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-compact`` and ``signoff run signoff/sundial_chip_compact.toml --release`` in a fresh clone of 21b8c70 (runs/compact_1.rst)
   * - 1.4
     - 100 MHz part
     - 84b5c3a (layout unchanged)
     - 8a09471
     - f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae
     - ``SIGNOFF PASS`` from ``make signoff`` in a fresh clone of 44205de
   * - 1.4
     - 111 MHz grade
     - 626350b (layout unchanged)
     - 8a09471
     - 9146f23ccd9d3dea230f91a9a231a3aaffdaf85ab6bf247f3c0dfa094fe56d30
     - ``SIGNOFF PASS`` from ``make signoff-111`` in a fresh clone of 44205de
   * - 1.3
     - 100 MHz part
     - 84b5c3a (layout unchanged)
     - 6c241ab, 60d186c
     - f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae
     - ``SIGNOFF PASS`` from ``make signoff`` in a fresh clone of 626350b
   * - 1.3
     - 111 MHz grade
     - 626350b
     - 6c241ab, 60d186c
     - 9146f23ccd9d3dea230f91a9a231a3aaffdaf85ab6bf247f3c0dfa094fe56d30 (runs/grade111_1.sha256)
     - ``SIGNOFF PASS`` from ``make signoff-111`` and ``signoff run signoff/sundial_chip_111.toml --release`` in a fresh clone of 626350b (runs/grade111_1.rst)
   * - 1.2
     - revision 2, the 100 MHz part
     - 84b5c3a
     - 6c42474, fbb987c
     - f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae (runs/eco_2.rst)
     - ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run --release`` in a fresh clone of 6c42474 (runs/eco_2.rst)
   * - 1.2
     - revision 1, the base
     - 49d0dc6
     - 49d0dc6
     - 40ab97e5f425d6f558b357967e293f2f66c6ad7e65423802ee059430c056e316 (runs/base_1.sha256)
     - ``SIGNOFF PASS`` from ``make signoff`` in the working tree (runs/revision1_1.rst)
   * - 1.1
     - 100 MHz part
     - 3d47359
     - 7639739
     - 0098cdd7579d4492987d2389e9d31966c93d05f6c71697dc836f852290250ffc (runs/release_2.rst)
     - ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run --release`` (runs/release_2.rst)
   * - 1.0
     - 100 MHz part
     - d46b8a0
     - 5376cc3
     - none, it differed from one clone to the next (runs/release_1.rst)
     - ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run --release`` (runs/release_1.rst)

The 512-column part
-------------------

The 512-column part is not released. Its RTL was frozen at 11fdf29,
took revision 4's two mends at 27d7432 and revision 5's ``READY`` mend at
86c7ebf, and it was laid out anew from that RTL each time
(runs/part512_2.rst, runs/part512_3.rst). The first layout of the
revision 5 RTL failed sign-off on the port window of its status registers,
and the second, with the clock's root gates 1,000 um into the core, gave
``SIGNOFF PASS``. The account below is of its first layout. The specification, the plan and a review of
both (rows R79 to R90) came first. Every RTL file as revision 3 released it
was kept in rtl/revision3 before the column count became a parameter, the
released parts build only from those copies, and rtl/ at 256 columns is
proved equivalent to them (runs/kept_1.rst). In fresh clones every released
GDS, the 100 MHz part's base, revision 2 and revision 3 and the other parts'
revision 2 and revision 3, rebuilt equal to its record.

The part's model and bench are the released ones, sized by the define
``SUNDIAL_COLUMNS``, with the review's C3 cases added (doc/verification.rst,
The 512-column part). Its first full layout and sign-off are recorded in
runs/part512_1.rst. The first whole sign-off failed on the port window of
the status registers and the capture flops, and on the missing record row;
the tree's skew bound was the cause, and the second layout's whole sign-off
is given there and in the README.

Release 1.8
-----------

Release 1.8 is revision 6 of every released part, a change of the TopVia2
and TopMetal2 masks alone, made once (flow/ring_fix.tcl) on each part's
routed revision 5 layout. The core ring's two loops stood 3 um apart on
their TopMetal2 sides, against the 5.0 um that the kit's recommended rule
TM2.bR asks beside a line wider than 5 um; the inner loop's TopMetal2 sides
and their TopVia2 arrays now stand 2 um nearer the core, 5.0 um from the
outer loop. The sign-off's drc check, which runs the kit's deck, passed on
every revision 5 GDS and gives no TM2.bR marker even on a plain pair of
lines 3 um apart, so the project measures the rule with its own check
(``make tm2-check``, in every ``make signoff``), which fails on every
revision 5 GDS and passes on every revision 6 GDS. Nothing that a pin or a
register shows changes: the netlist is revision 5's, and ``ID`` and the
IDCODE read ``0x5D05`` and ``0x55D47001`` as in revision 5. The 512-column
part's layout makes the same step before its stream. runs/eco_6.rst
records the markers, the fix, the frozen check against revision 5 and each
part's sign-off.

The kit's extra DRC rules passed on every revision 6 GDS, and ``--release``
gave ``SIGNOFF PASS`` with record 25 of 25 on each part in a fresh clone.
Open in release 1.8: the stricter antenna deck was not run on revision 6;
the clk-edge DONE monitor still runs outside the sign-off; the sign-off
command does not see TM2.bR, for which ``make tm2-check`` stands in.

Release 1.7
-----------

Release 1.7 is revision 5 of every released part, a metal-only fix made
once (flow/revision5_change.tcl) on each part's routed revision 4 layout.
``READY`` now stays 0 from the second cycle of a BIST until the next reset
of the ``clk`` domain. In revision 4 it read 1 for the one cycle between
``BUSY`` falling and ``DONE`` rising after every run that ended by itself:
``status[0]`` and ``STATUS`` could show it, a reference event on an enabled
lane in that cycle was counted in ``CNT_REF`` and reached the pulse
tracker, and a BIST request taken at the next edge started a second run
while ``DONE`` was 1 instead of being refused. A revision 4 part in the
field behaves so, and its host keeps both lanes disabled and makes no
further BIST request from a BIST request until it has reset the ``clk``
domain (interface, Revisions). ``ID`` reads ``0x5D05`` and the IDCODE is
``0x55D47001``. The fix uses two spares a part, an AND2 and an inverter,
and joins the spare flop that revision 4 added. The bench gained runs
that fail on revision 4 and pass on revision 5 (doc/verification.rst,
Revision 5), and the 512-column part took the same RTL in a new layout of
its own. runs/eco_5.rst records the gate-level change, equivalence, the
netlist runs and each part's sign-off.

Open in release 1.7: the extra DRC rules were not run on revision 5 (the
stricter antenna deck passed on every part's); the clk-edge DONE monitor
still runs outside the sign-off.

Release 1.6
-----------

Release 1.6 is revision 4 of every released part, a metal-only fix made
once (flow/revision4_change.tcl) on each part's routed revision 3 layout.
A frame swap requested while a BIST starts or runs now waits until the run
ends, and ``DONE`` rises one ``clk`` cycle after ``BUSY`` falls and ``PASS``
and the fail bits load, so the MBIST result crosses into the TAP with
``DONE`` alone changing at its edge. ``ID`` reads ``0x5D04`` and the IDCODE
is ``0x45D47001``. The specification came first (interface, Frames, Where
requests meet, Test access port and Revisions), the bench gained
``bist_swap`` and a clk-edge monitor of the MBIST result
(doc/verification.rst, Revision 4), both failing on revision 3, and the
512-column part took the same RTL in a new layout of its own. The same
release states seven points of the specification that a reader had to
guess (writes to read-only registers, the counters' holding registers,
``REFUSED`` after a run, the last free queue place, the clear after reset
holding a swap, the edge at which a ``CTRL`` write acts and ``SOFT_RESET``
written alone), refuses a BIST request during a drain rather than during a
frame in Where requests meet, and gives the tester the BIST's 10,251 cycles
in the integration notes. runs/eco_4.rst records the trials, the gate-level
change, equivalence, the netlist runs and each part's sign-off; the README
gives the targets against the figures.

Revision 4 leaves ``READY`` at 1 for one cycle after every run that ends
by itself (Release 1.7). Open in release 1.6: the extra DRC rules ran on the 100 MHz part's
revision 4 only (the stricter antenna deck passed on every part's); the clk-edge DONE monitor reaches
into the design and so runs outside the sign-off (``make result-probe``);
the non-zero ``SPECTRUM`` words that the specification's revision 3 row
names were not reproduced by the bench.

Release 1.5
-----------

Release 1.5 is revision 3 of every part, a metal-only fix made once
(flow/revision3_change.tcl) on each part's routed revision 2 layout. It
gives one outcome to the four cases where a host request meets a BIST or a
reset (review rows R33, R38, R39 and R40): a ``SPECTRUM`` part 0 read while a
BIST starts or runs is refused with ``FLAGS.TABLE_REFUSED``, a lane-enabling
``CTRL`` write refuses a BIST request taken in the same cycle, the spectrum
store reads once the run has fallen, and ``rst_n`` and ``trst_n`` take effect
at a ``clk`` edge. ``ID`` reads ``0x5D03`` and the IDCODE is ``0x35D47001``.
The specification came first (doc/interface.rst), the RTL freeze was reopened
for it (doc/plan.rst, RTL freeze and Revision 3), the bench gained four runs
that pass on revision 3 and fail on revision 2, and the change went to a
review (rows R69 to R78) that found the first form failing the X check and
leaving R39 open. runs/eco_3.rst records the four trials, each part's
gate-level change, equivalence, the netlist runs and each part's sign-off;
the README gives the targets against the figures. The review of release 1.4
also led to the short README with these notes, a colour scale on the
compact part's congestion map, a view-check fault found by query on every
part, and the grade's constraints generated from the 100 MHz files.

Targets of release 1.5 against each part's figures (moved here from the
README when the 512-column part joined it):

.. list-table::
   :header-rows: 1

   * - target (revision 3)
     - goal
     - 100 MHz part
     - 111 MHz grade
     - compact part
   * - sign-off
     - ``SIGNOFF PASS``, ``[frozen]`` on the base
     - pass (30 checks), frozen on revision 1's base
     - pass (30 checks), frozen on revision 2
     - pass (30 checks), frozen on revision 2
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - base layers and placement unchanged
     - 1, 4, 0, 0; 54
     - 1, 2, 0, 0; 43
     - 1, 2, 0, 0; 40
   * - die
     - at most 9,710,000 um2, compact part at most 2,800 um square
     - 3,115 um, 9,703,225 um2
     - 3,115 um, pad list and LEF pins equal to the 100 MHz part's
     - 2,783 um, 7,745,089 um2
   * - utilization entering placement, core less keep-out
     - 52%
     - 51.7%
     - 51.7%
     - 70.4%, *pending* (see Open)
   * - setup, slow, func and bist
     - at least +0.10 ns, at most 0.05 ns under revision 2
     - +0.315 ns (rev. 2 +0.316)
     - +0.274 ns at 9.0 ns (+0.274)
     - +0.181 ns (+0.181)
   * - setup, slow, shift
     - met
     - +1.856 ns
     - +1.458 ns
     - +1.860 ns
   * - hold, fast, func, shift and bist
     - at least +0.05 ns
     - +0.072 ns
     - +0.067 ns
     - +0.067 ns
   * - register-to-register fmax, slow
     - reported
     - 103.4 MHz
     - 114.6 MHz
     - 108.0 MHz
   * - latency, capture to bank write
     - at most 9 cycles
     - 9
     - 9
     - 9
   * - events per 1,000 cycles (uniform, one bank), frame
     - 2,000 and 1,000, about 2,100 cycles or less
     - 2,000 and 1,007, 1,040 cycles
     - 2,000 and 1,007, 1,042 cycles
     - 2,000 and 1,007, 1,040 cycles
   * - coverage, lines and branches
     - at least 90%, as revision 2
     - 99.65%, 98.73%
     - 99.65%, 98.55%
     - 99.65%, 98.73%
   * - mutants caught, all and control logic
     - 26 of 30, 14 of 20; as revision 2
     - 29 of 30, 20 of 20 (28 when mutant 17's proof runs out on a loaded machine)
     - 29 of 30, 20 of 20 (28 loaded)
     - 29 of 30, 20 of 20 (28 loaded)
   * - full-load power, typical corner
     - reported
     - 83.51 mW
     - 92.36 mW
     - 83.33 mW
   * - idle / full, standard cells
     - at most 15%, within 0.3 points of revision 2
     - 7.1%
     - 6.1%
     - 6.8%
   * - partial / full, standard cells
     - at most 50%, within 0.3 points of revision 2
     - 48.0%
     - 47.5%
     - 48.2%
   * - flops behind a clock gate
     - at least 90%
     - 97.4%
     - 97.4%
     - 97.4%
   * - macro enables in idle and masked banks
     - none
     - none
     - none
     - none
   * - IR drop, VDD and VSS
     - at most 1.6%
     - 0.879%, 0.867%
     - 0.971%, 0.927%
     - 0.749%, 0.748%
   * - own netlist checks, boundary scan (IDCODE ``35d47001``), BIST, X check
     - pass
     - 0 of 8 failed
     - 0 of 8 failed
     - 0 of 8 failed
   * - ``make check-views`` at three corners, its planted fault
     - pass, fails as it must
     - pass, fails
     - pass, fails
     - pass, fails
   * - ``make drc-extra``, ``make antenna-strict``
     - pass, once
     - pass
     - pass
     - pass
   * - revision 3 cases (R33, R38 to R40) on the final netlist
     - pass on revision 3, fail on revision 2
     - pass, 71 failures on revision 2
     - pass at 9.0 ns, 63 on revision 2
     - pass, 71 on revision 2
   * - spares left
     - every kind within 1,000 and 350 um (95%) of the logic
     - pass, 533 free
     - OR2 at 370 um (95%), *open*
     - BUF4 at 402 um (95%), *open*
   * - clock arrival, slow, mean
     - reported
     - 2.525 ns
     - 2.376 ns
     - 2.648 ns
   * - figures from
     - 
     - ``make signoff`` in a fresh clone of 04376e6, equal to the working tree's at 154a618 but for mutants (runs/eco_3.rst)
     - ``make signoff-111`` in a fresh clone of 04376e6, the same
     - ``make signoff-compact`` in a fresh clone of 04376e6, the same

Bench and model changes since release 1.4, by file (``git diff eced58f``);
no earlier run, case, check or window was removed or weakened:

=====================================  ==============================================
file                                   change
=====================================  ==============================================
model/sundial_model.sv                 ``REVISION`` 3; a refused ``SPECTRUM`` part 0
                                       read (``spectrum_outcome``), the BIST's
                                       acceptance with a ``CTRL`` write in the same
                                       cycle (``bist_accept``), the end of a run
                                       (``bist_finished``) and a write taken before
                                       ``rst_n`` falls (``write_before_reset``); the
                                       outcome near a BIST's edges moved into
                                       ``bist_hold_outcome`` unchanged
tb/sundial_bench.sv                    the runs ``bist_spectrum``, ``bist_lane``,
                                       ``bist_trst`` and ``reset_table``; the start
                                       sweep's ``BIST_BUSY`` search moved into
                                       ``find_busy_from``, unchanged, so that the new
                                       runs share it; ``spi_write`` may leave the
                                       model to its caller; the IDCODE and ``ID``
                                       checks expect revision 3; a ``+test=`` list
                                       runs each named run in turn
tb/sundial_tb.sv                       the watchdog adds up the time of each run in
                                       a ``+test=`` list (8,000 us for
                                       ``bist_table``, 4,000 us for each other)
tb/power_up_tb.sv                      expects ``ID`` ``0x5D03``: the release's
                                       records left it at ``0x5D02``, and CI in a
                                       clean clone of 04376e6 failed its eight
                                       random-start runs on that read
design.json, design_111.json           the sign-off's bench list runs ``bist_table``
                                       with the four new runs
tests/cases/errata_*.sed               planted faults of revision 3's terms
                                       (``make errata-faults``)
tests/cases/refusal_*.sed              the two table-refusal faults edit revision
                                       3's ``table_blocked``
=====================================  ==============================================

Release 1.4
-----------

Release 1.4 adds the compact part, a cost-down part with 20% less die area:
revision 2's RTL, ports, constraints, ID and IDCODE, with the 100 MHz part's
pad order on every side, on a die of 2,783 um square (at most 2,800 um). The
bank array stays whole, with its channels and spine, flush with the north
edge; the skew tables and the spectrum store move into one row along the south
edge, and the east pads close up to an 84 um pitch beside the keep-out. It is
built whole from synthesis in build/compact by ``make PART=compact ...`` and
signed off as ``sundial_chip_compact`` (signoff/sundial_chip_compact.toml) by
``make signoff-compact``, which also holds its GDS to runs/compact_1.sha256.
doc/plan.rst (The compact part) gives its area budget, macro arrangement,
channel budgets, pad pitch and flow settings, reviewed before its first full
layout (doc/design_review.rst, rows R59 to R68); runs/compact_1.rst records
the seven runs from the first placement to sign-off. The other parts are
unchanged: ``make signoff`` still rebuilds the 100 MHz base and revision 2 to
their recorded checksums, and ``make signoff-111`` now holds the grade's GDS
to runs/grade111_1.sha256 and builds the 100 MHz part's views before it
compares the two.

.. image:: compact/layout.png
   :alt: compact part, routed

+-------------------------+------------------------+-------------------------+-------------------------+
| target of release 1.4   | goal                   | compact part            | 100 MHz part (release   |
|                         |                        |                         | 1.2)                    |
+=========================+========================+=========================+=========================+
| sign-off                | ``SIGNOFF PASS``       | pass (29 checks)        | pass (30 checks)        |
+-------------------------+------------------------+-------------------------+-------------------------+
| die                     | at most 2,800 um       | 2,783 um, 7,745,089 um2 | 3,115 um, 9,703,225 um2 |
|                         | square (7,840,000 um2) |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| core side               | reported               | 2,056.32 um             | 2,388.96 um             |
+-------------------------+------------------------+-------------------------+-------------------------+
| utilization, core less  | reported               | 70.4%, 71.3%, 72.7%     | 51.7%, 52.4%, 53.2%     |
| keep-out: entering      |                        |                         |                         |
| placement, placed,      |                        |                         |                         |
| routed                  |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| global route: edges     | no overflow            | 0 (48 edges over the    | 0, 9.3% (Metal2 14.7%)  |
| short of tracks, Metal2 |                        | router's reserve by 50  |                         |
| to Metal5 use           |                        | tracks, all with free   |                         |
|                         |                        | tracks), 13.7% (Metal2  |                         |
|                         |                        | 22.1%)                  |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| setup, slow, func and   | at least +0.10 ns      | +0.181 ns, +0.181 ns    | +0.316 ns               |
| bist                    |                        | (``status[3]``)         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| setup, slow, shift      | met                    | +1.860 ns               | +1.856 ns               |
+-------------------------+------------------------+-------------------------+-------------------------+
| hold, fast, func, shift | at least +0.05 ns      | +0.067, +0.067, +0.067  | +0.074 ns               |
| and bist                |                        | ns                      |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| register-to-register    | reported               | 108.1 MHz (10 ns less   | 103.4 MHz               |
| fmax, slow              |                        | 0.747 ns)               |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| latency                 | 9 cycles               | 9                       | 9                       |
+-------------------------+------------------------+-------------------------+-------------------------+
| throughput, one bank,   | as the 100 MHz part    | 2,000 and 1,007, 1,040  | 2,000 and 1,007, 1,040  |
| frame                   |                        | cycles                  | cycles                  |
+-------------------------+------------------------+-------------------------+-------------------------+
| coverage, lines and     | as the 100 MHz part    | 99.65%, 98.73%          | 99.65%, 98.73%          |
| branches                |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| mutants                 | as the 100 MHz part    | 96.7%, 100% in control  | 96.7%, 100%             |
+-------------------------+------------------------+-------------------------+-------------------------+
| full-load power         | reported               | 83.33 mW (standard      | 83.50 mW                |
|                         |                        | cells 23.22 mW)         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| idle / full, standard   | at most 15%            | 6.8%                    | 7.1%                    |
| cells                   |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| partial / full,         | at most 50%            | 48.2%                   | 48.0%                   |
| standard cells          |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| flops behind a clock    | at least 90%           | 97.4%                   | 97.4%                   |
| gate                    |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| macro enables in idle   | none                   | none                    | none                    |
| and masked banks        |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| IR drop, VDD and VSS    | at most 1.6%           | 0.749%, 0.748%          | 0.879%, 0.867%          |
+-------------------------+------------------------+-------------------------+-------------------------+
| own netlist checks,     | pass                   | 0 of 8 failed           | 0 of 8 failed           |
| boundary scan, BIST, X  |                        |                         |                         |
| check                   |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| ``make check-views`` at | pass                   | pass                    | pass                    |
| three corners           |                        |                         |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| ``make drc-extra``,     | pass, once             | pass: extra rules 3 of  | pass (release 1.3)      |
| ``make antenna-strict`` |                        | 3 (2,087 s), strict     |                         |
|                         |                        | antenna deck no marker  |                         |
|                         |                        | in 31 rules             |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| spares, distance max    | at most 1,000 and 350  | 551 in 29 groups, 591   | 551 in 29 groups, 841   |
| and 95%                 | um                     | and 274 um              | and 295 um              |
+-------------------------+------------------------+-------------------------+-------------------------+
| insertion delay, slow,  | reported               | 2.465 ns, status        | 2.375 ns, 2.082 ns      |
| mean (routed)           |                        | registers 2.052 ns      |                         |
+-------------------------+------------------------+-------------------------+-------------------------+
| GDS SHA-256             | recorded               | 25be2ef6...             | f002e2f1...             |
|                         |                        | (runs/compact_1.sha256) |                         |
+-------------------------+------------------------+-------------------------+-------------------------+

doc/compact/congestion.png maps the compact part's global route (``make
PART=compact congestion-picture``), with its colour scale in percent of the
tracks in use.

Worst path of each class at the slow corner on sign-off's parasitics (``make
PART=compact path-classes``): clock-gate enables +0.762 ns, ``response_data``
+0.747 ns, ``correct_time`` to ``out_bin`` +0.780 ns, the skew table read
+0.799 ns, the bank read into the BIST compare +1.340 ns, status outputs
+0.181 ns, event inputs +1.965 ns. The compact part's figures come from ``make
PART=compact SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` in the working
tree at commit 91c48e2, whose layout the design commit 44205de rebuilds; the
100 MHz part's from release 1.2. In fresh clones with empty build folders
(runs/compact_1.rst), ``make signoff`` on 44205de rebuilt the 100 MHz base and
revision 2 to their recorded checksums and gave ``SIGNOFF PASS`` (30 passed,
record 25 of 25); ``make signoff-111`` on 44205de, run alone, made the grade's
recorded GDS, gave ``SIGNOFF PASS`` (29 passed, record 25 of 25) and found the
two parts' pad lists, LEF pins and outline equal; and on 21b8c70, which adds
only documents and the compact part's rows of runs/signoff.csv,
``make signoff-compact`` made the compact part's recorded GDS and gave
``SIGNOFF PASS`` (29 passed, record 25 of 25, own checks 0 of 8 failed,
latency 9), and ``signoff run signoff/sundial_chip_compact.toml --release``
gave ``SIGNOFF PASS`` (record 25 of 25).

==================  ========================  ================  ===========  =================================
version             design                    records           GDS          verdict
==================  ========================  ================  ===========  =================================
1.4, compact part   44205de                   21b8c70, 8a09471  25be2ef6...  ``SIGNOFF PASS`` from
                                                                             ``make signoff-compact`` and
                                                                             ``signoff run
                                                                             signoff/sundial_chip_compact.toml
                                                                             --release`` in a fresh clone of
                                                                             21b8c70 (runs/compact_1.rst)
1.4, 100 MHz part   84b5c3a (layout           8a09471           f002e2f1...  ``SIGNOFF PASS`` from
                    unchanged)                                               ``make signoff`` in a fresh clone
                                                                             of 44205de
1.4, 111 MHz grade  626350b (layout           8a09471           9146f23c...  ``SIGNOFF PASS`` from
                    unchanged)                                               ``make signoff-111`` in a fresh
                                                                             clone of 44205de
==================  ========================  ================  ===========  =================================

Open in release 1.4
~~~~~~~~~~~~~~~~~~~

* The requirements ask for a square core at 52% starting utilization. The
  compact part's die limit leaves a core of at most 2,056.32 um, so it starts
  at 70.4% (at 52% the die would be 3,109 um). The item stands in
  signoff/pending, and the floorplan check holds the compact part to 70%.
* The compact part's status outputs lead setup with +0.181 ns, against +0.417
  ns on the 100 MHz part, and hold is +0.067 ns at the fast corner.
* The compact part's core has no headroom: the netlist can grow by about 3.7%
  before its floorplan stops.
* The view check now judges a port whose worst path sign-off does not list
  against the timing of the session that wrote the model, not against
  sign-off's extraction (runs/views_2.rst).
* The 111 MHz grade's bench leaves one branch of the fitter unvisited that the
  100 MHz part's visits, by the phase of the SPI host against the fitter's
  writes (doc/verification.rst, Coverage of the 111 MHz grade); the bench is
  locked, so the branch stays uncovered at 9.0 ns.
* The view check's planted fault is written for the 3.1 mm die's pad
  coordinates and was not run on the compact part; its three corners were.
* Carried from release 1.3: one tracker mutant argued equivalent, the router's
  repair of routed layouts stops with an internal error, scan chains not
  grouped by clock gate, cases R33 and R38 to R40 not run.

The release 1.3 items are closed: ``make signoff-111`` now builds the 100 MHz
part's views that ``check-parts`` compares against, ``make GRADE=111
check-views`` passes at all three corners (sign-off lists a register's own
loop at the end of ``spi_mosi``'s worst hold path, so the check compared the
model with another path; runs/views_2.rst), and the grade's missing branch is
listed with its cause.

Status at release 1.4
~~~~~~~~~~~~~~~~~~~~~

Closed: the specification (doc/interface.rst) and plan (doc/plan.rst), the
reference model and the testbench, the full RTL, the constraints of the three
modes, the flow from synthesis to GDS with an ECO step on the routed layout,
the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC
by mode) read back at each corner, equivalence of the netlist with the RTL,
the project's own netlist checks, the deliverables of the hand-off (pad list,
power and IR reports, BSDL with boundary-scan and BIST runs, integration notes
in doc/integration.rst), the sign-off of the chip and the release, and CI.
signoff/pending holds one row: the requirements' 52% starting utilization,
which the compact part's die limit rules out (see Release 1.4).

Release 1.3
-----------

Release 1.3 adds the 111 MHz speed grade, a drop-in part for a sensor that
forwards a 111 MHz clock (9.0 ns). It is revision 2's RTL unchanged, on the
100 MHz part's die, pad ring, pad order and pin shapes, with revision 2's ID
and IDCODE. It is built whole from synthesis in build/g111 by
``make GRADE=111 ...`` and signed off as ``sundial_chip_111``
(signoff/sundial_chip_111.toml, constraints/grade111). The 100 MHz part is
unchanged: ``make signoff`` still rebuilds its base and revision 2 to their
recorded checksums. doc/plan.rst (The 111 MHz grade) gives the grade's
constraints, its closure plan class by class and what each class needed;
runs/grade111_1.rst is its record.

================================================  =================  ======================  =================
target of release 1.3                             goal               111 MHz grade           100 MHz part
                                                                                             (release 1.2)
================================================  =================  ======================  =================
sign-off                                          ``SIGNOFF PASS``   pass (29 checks)        pass (30 checks)
setup, slow, func and bist                        at least +0.10 ns  +0.274 ns (bank read    +0.316 ns at 10
                                                                     into the BIST compare)  ns
setup, slow, shift                                met                +1.458 ns               +1.856 ns
hold, fast, func, shift and bist                  at least +0.05 ns  +0.067 ns               +0.074 ns
register-to-register fmax, slow                   reported           114.6 MHz (9.0 ns less  103.4 MHz
                                                                     0.274 ns)
latency                                           9 cycles           9                       9
throughput, one bank, frame                       as the 100 MHz     2,000 and 1,007, 1,042  2,000 and 1,007,
                                                  part               cycles                  1,040 cycles
coverage, lines and branches                      as the 100 MHz     99.65%, 98.55%,         99.65%, 98.73%
                                                  part               **branches 0.18 points
                                                                     under**
mutants                                           as the 100 MHz     96.7%, 100% in control  96.7%, 100%
                                                  part
full-load power                                   reported           92.36 mW (standard      83.50 mW
                                                                     cells 25.84 mW)
idle / full, standard cells                       at most 15%        6.1%                    7.1%
partial / full, standard cells                    at most 50%        47.5%                   48.0%
flops behind a clock gate                         at least 90%       97.4%                   97.4%
macro enables in idle and masked banks            none               none                    none
IR drop, VDD and VSS                              at most 1.6%       0.971%, 0.927%          0.879%, 0.867%
utilization entering placement                    against 52%        51.7%                   51.7% to 51.9%
die, pad list, LEF pins                           equal to the 100   3,115 um, equal         3,115 um
                                                  MHz part           (``make check-parts``)
spares, distance max and 95%                      at most 1,000 and  570 in 30 groups, 840   551 in 29 groups,
                                                  350 um             and 332 um              841 and 295 um
own netlist checks, boundary scan, BIST, X check  pass               0 of 8 failed           0 of 8 failed
``make check-views`` at three corners             pass               typ and fast pass,      pass
                                                                     **slow fails** on
                                                                     ``spi_mosi`` hold (see
                                                                     Open)
insertion delay, slow, mean                       reported           2.240 ns                2.375 ns
GDS SHA-256                                       recorded           9146f23c...             f002e2f1...
================================================  =================  ======================  =================

The figures of the grade are from ``make GRADE=111 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record signoff`` in the working tree at b800a86
(runs/grade111_1.rst). In a fresh clone of the release commit 626350b,
``make signoff`` rebuilt the 100 MHz base and revision 2 to their recorded
checksums and gave ``SIGNOFF PASS``, ``make signoff-111`` gave
``SIGNOFF PASS`` for the grade with the same GDS as the working tree and equal
pad lists and LEF pins, and ``signoff run signoff/sundial_chip_111.toml
--release`` gave ``SIGNOFF PASS``, each with record 25 of 25.

==================  ==========================  ================  ===========  ===============================
version             design                      records           GDS          verdict
==================  ==========================  ================  ===========  ===============================
1.3, 100 MHz part   84b5c3a (layout unchanged)  6c241ab, 60d186c  f002e2f1...  ``SIGNOFF PASS`` from
                                                                               ``make signoff`` in a fresh
                                                                               clone of 626350b
1.3, 111 MHz grade  626350b                     6c241ab, 60d186c  9146f23c...  ``SIGNOFF PASS`` from
                                                                               ``make signoff-111`` and
                                                                               ``signoff run
                                                                               signoff/sundial_chip_111.toml
                                                                               --release`` in a fresh clone of
                                                                               626350b (runs/grade111_1.rst)
==================  ==========================  ================  ===========  ===============================

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

The first two items were closed in release 1.4.

* ``make GRADE=111 check-views`` failed at the slow corner on one pin:
  ``spi_mosi`` hold read 0.587 ns worse through the timing model than at
  sign-off, over the check's 0.5 ns.
* Branch coverage of the grade's bench is 98.55%, 0.18 points under the 100
  MHz part's, with the same RTL.
* Hold at the fast corner is +0.067 ns, thin as in the 100 MHz part.

``make drc-extra`` and ``make antenna-strict``, left open in release 1.2, were
run once on revision 2 and once on the grade's final layout, and all four
passed: the extra rules 3 of 3 items (2,750 s and 2,674 s) and the strict
antenna deck with no marker in 31 rules (runs/grade111_1.rst).

Release 1.2
-----------

Release 1.2 makes the chip a block that a chip team can carry through its next
revision. Revision 1 puts 551 spare cells in 29 groups and a revision number
from tie cells into the base layers, and is signed off on its own
(runs/revision1_1.rst). Revision 2, the release, fixes review row R23 in metal
alone on those base layers: a skew-table access while a BIST starts or runs is
refused with ``FLAGS.TABLE_REFUSED``, and ID and IDCODE read ``0x5D02`` and
``0x25D47001``. Its sign-off proves with a frozen table that no cell was
added, removed, moved or resized and that only Metal1 to Metal5 and their vias
changed (runs/eco_2.rst). ``make`` still rebuilds the base from
``rtl/revision1``, and ``make check-base`` holds it to its recorded GDS
checksum.

============================================  ====================  ====================  ====================
target of release 1.2                         goal                  revision 1            revision 2
============================================  ====================  ====================  ====================
sign-off                                      ``SIGNOFF PASS``      pass (29 checks)      pass (30 checks,
                                                                                          frozen included),
                                                                                          release run pass
frozen: cells added, removed, resized, moved  0                     \-                    0, 4, 0, 0 (the 4
                                                                                          are the tie cells
                                                                                          left open, see Open)
nets routed again                             reported              \-                    17
spares                                        1% to 2% of the       551 (1.9%), 29        548 free, 3 used
                                              cells, every unit     groups, 18 units
distance to a group, max and 95%              at most 1,000 and     841 and 295 um        841 and 295 um
                                              350 um
die                                           3,115 um              3,115 um              3,115 um
setup, slow, func and bist                    at least +0.20 ns     +0.316 ns             +0.316 ns (status),
                                                                                          ECO path +0.333 ns
hold, fast, func, shift and bist              at least +0.05 ns     +0.074 ns             +0.074 ns
IR drop, VDD and VSS                          at most 1.6%          0.879%, 0.867%        0.879%, 0.867%
idle / full                                   at most 15%, within   7.1%, **missed**      7.1%, **missed**
                                              0.3 points of 6.3%
partial / full                                at most 50%, within   48.0%, **missed**     48.0%, **missed**
                                              0.3 points of 46.8%
clock-gate share                              at least 97.4%        97.4%                 97.4%
macro enables, idle and masked banks          none                  none                  none
throughput, frame, latency                    2,000 and 1,007,      same                  same
                                              1,040, 9
coverage, lines and branches                  at least 99.65%,      99.65%, 98.73%        99.65%, 98.73%
                                              98.72%
mutants                                       at least 96.7%, 100%  96.7%, 100%           96.7%, 100%
                                              in control
utilization entering placement                reported              51.8% without         same cells
                                                                    spares, 51.9% with
GDS SHA-256                                   recorded              40ab97e5...           f002e2f1...
                                                                    (runs/base_1.sha256)
============================================  ====================  ====================  ====================

===============  =======  ================  ===========  =====================================================
version          design   records           GDS          verdict
===============  =======  ================  ===========  =====================================================
1.2, revision 1  49d0dc6  49d0dc6           40ab97e5...  ``SIGNOFF PASS`` from ``make signoff`` in the working
                                                         tree (runs/revision1_1.rst)
1.2, revision 2  84b5c3a  6c42474, fbb987c  f002e2f1...  ``SIGNOFF PASS`` from ``make signoff`` and
                                                         ``signoff run --release`` in a fresh clone of 6c42474
                                                         (runs/eco_2.rst)
===============  =======  ================  ===========  =====================================================

Release 1.2 reopened the RTL freeze twice (doc/plan.rst, RTL freeze): for the
revision ties of revision 1, and for revision 2's table refusal, which is made
in metal on the revision 1 base. The spare-cell plan and the gate-level change
were reviewed before the change was committed (doc/design_review.rst, rows R29
to R41). The testbench gained the ``bist_table`` run and the model the
revision 2 outcome; doc/verification.rst lists what each changed since release
1.1, and no earlier case, check or window was weakened or removed.

Open and thin at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Idle and partial load are 7.1% and 48.0% of full load on revision 1, within
  the specification's 15% and 50% but over release 1.1's 6.3% and 46.8% by
  more than the 0.3 points that release 1.2 allows. Four layouts with
  different setup targets gave the same 47.5%; the extra partial-load power
  sat in the gated tree and the repair buffers (runs/revision1_1.rst).
* The frozen check counts 4 cells as removed on revision 2: the tie cells that
  drove the four changed revision bits now stand open, as their partners did
  before. They stay in place (placement and base layers: 0 changes), and no
  cell was added, resized or moved.
* The frozen table names the TopMetal layers, since sign-off holds the layers
  it names unchanged. With the base layers kept, only Metal1 to Metal5 and
  Via1 to Via4 may differ, which is the intent of naming those layers as the
  ones that change.
* The kit's extra DRC rules and the stricter antenna deck were run on revision
  2 in release 1.3's session and passed (see Release 1.3). Revision 1's own
  sign-off ran in the working tree; a fresh clone rebuilt its GDS to the
  recorded checksum.
* Cases specified but not run: a spectrum read, ``trst_n``, a lane enable and
  a table write before ``rst_n`` that meet a BIST start (review rows R33, R38
  to R40).
* Hold at the fast corner is +0.074 ns; the insertion delay is about 2.4 ns at
  the slow corner, not 2 ns.
* One mutant of the pulse tracker survives and is argued equivalent in
  doc/verification.rst.
* The router's own repair of a routed layout stops with an internal error
  (tools/README.rst), so the ECO steps use plain repair and routing commands.
* Scan chains are stitched by placement alone, not grouped by clock gate, and
  have no lock-up latches (runs/growth_1.rst).

Release 1.1
-----------

Release 1.1 recovers partial-load power at its causes and keeps everything
else of release 1.0. Its design is commit 3d47359. In a fresh clone of that
commit ``make signoff`` built the chip from synthesis to the views and gave
``SIGNOFF PASS``, and ``signoff run --release`` then gave ``SIGNOFF PASS``
too, with every recorded figure matched (runs/release_2.rst). The figures
below come from those runs unless the row names another.

Partial load misses its goal of 45%. Three changes took it from 49.2% to 46.8%
(runs/power_5.rst to runs/power_7.rst), and what is left is mostly the frame
drain, which runs at the same rate in the partial and full-load windows.

==============================  ================  ===========  =================
target of release 1.1           goal              release 1.0  release 1.1
==============================  ================  ===========  =================
partial / full, standard cells  at most 45.0%     49.2%        46.8%, **missed**
full-load standard-cell power   at most 25.64 mW  25.64 mW     23.30 mW
idle / full, standard cells     at most 8.2%      8.2%         6.3%
==============================  ================  ===========  =================

The table below gives release 1.1's figures. Release 1.2's are in its section
above and in runs/revision1_1.rst and runs/eco_2.rst.

==========================================  ==================  ===================  =========================
target                                      goal                measured             run
==========================================  ==================  ===================  =========================
core clock, slow corner                     10 ns               setup +0.417 ns      release_2
                                                                (func, bist), hold
                                                                +0.069 ns fast
scan shift and capture, 25 MHz              met                 setup +1.856 ns,     release_2
                                                                hold +0.069 ns
throughput, uniform load                    2 events a cycle    2,000 per 1,000      release_2 bench
                                                                cycles
throughput, one bank                        1 event a cycle     1,007 per 1,000      release_2 bench
                                                                cycles
frame turnaround                            about 2,100 cycles  1,040 cycles         release_2 bench
                                            or less             (``FITTER_LANES`` =
                                                                4)
latency, capture to bank write              at most 9 cycles    9                    release_2
cells                                       about 31,000, at    28,870 after         release_2
                                            most 62,000         synthesis
die area                                    at most 9,710,000   9,703,225 um2        release_2
                                            um2                 (3,115 um square)
utilization, core less keep-out             52% entering        51.7% entering       release_2
                                            placement           placement, 53.2%
                                                                routed
status clock-to-output                      8 ns into 10 pF     +0.417 ns, the       release_2
                                                                worst setup path
released outputs (``spi_miso``, ``tdo``)    9.5 pF board load   inside the pads'     release_2
                                                                tables
clock insertion delay, slow                 near 2 ns           2.375 ns mean        route clock report,
                                                                (``clk``), status    doc/plan.rst
                                                                registers 2.082 ns
IR drop per core rail                       at most 1.6% at     0.87% VDD, 0.87%     release_2,
                                            full load           VSS (10.5 mV)        doc/ir_report.rst
full-load power                             reported            83.4 mW, standard    release_2,
                                                                cells 23.6 mW,       doc/power_report.rst
                                                                macros 55.8 mW,
                                                                pads 4.1 mW
idle / full, standard cells                 at most 15%         6.3%                 release_2
partial / full, standard cells              at most 50%         46.8%                release_2
flops behind clock gates                    at least 90%        97.4%                release_2
macro enables in idle and for masked banks  none                none                 release_2
scan chains                                 four, balanced      1,603 to 1,604       release_2
                                                                flops, shifted at
                                                                25 MHz
boundary scan and memory BIST               every instruction,  pass                 release_2
                                            all macros
RTL line and branch coverage                at least 90%        99.65% and 98.72%    release_2
mutants caught                              26 of 30, 14 of 20  96.7%, 100% in       release_2
                                                                control logic
DRC, LVS, antenna                           clean               clean                release_2
DRC with the kit's extra rules              clean               clean                release_2
                                                                                     (``make drc-extra``)
stricter antenna deck                       clean               no marker            release_2
                                                                                     (``make antenna-strict``)
GDS checksum, two clean builds              one checksum        0098cdd7 in both     release_2
==========================================  ==================  ===================  =========================

Release 1.1 changed the clock tree and reopened the RTL freeze once, for
partial-load power (doc/plan.rst, RTL freeze). The clock step holds the root
gates and the March engines' and register file's gates at the clock entry and
builds the tree from 4x, 8x and 16x buffers (runs/power_5.rst). The gate
units' stages got clock gates of their own (runs/power_6.rst), and the
crossbar's registers moved to the bank and lane clocks (runs/power_7.rst).
Each change was reviewed before its RTL (doc/design_review.rst, rows R17 to
R28). The GDS is written without time stamps, so two clean builds give one
checksum, and every assertion now waits for the first falling edge of its
reset, also in four-state simulation (doc/verification.rst).

=======  =======  =======  ===========  ======================================================================
version  design   records  GDS          verdict
=======  =======  =======  ===========  ======================================================================
1.1      3d47359  7639739  0098cdd7...  ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run --release``
                                        (runs/release_2.rst)
=======  =======  =======  ===========  ======================================================================

Release 1.0
-----------

Release 1.0 is the first signed-off chip. Its design commit d46b8a0 carries
the layout of sign-offs 6 and 7 (runs/signoff_5.rst) with the hand-off
deliverables and the assertion guards of the whole-chip random start. In a
fresh clone of that commit with an empty build folder, ``make signoff`` gave
``SIGNOFF PASS`` (28 passed, own checks 0 of 8 failed) and
``signoff run --release`` gave ``SIGNOFF PASS`` with record 25 of 25.
``make drc-extra`` ran 863 rules with no counted marker, and the stricter
antenna deck found no marker in its 31 rules. The figures below are from those
runs (runs/release_1.rst).

===========================================  ==================================================
figure                                       release 1.0
===========================================  ==================================================
setup, slow, func and bist                   +0.220 ns
setup, slow, shift                           +1.858 ns
hold, fast, every mode                       +0.065 ns
events per 1,000 cycles, one bank, frame     2,000 and 1,007, 1,040 cycles
latency                                      9 cycles
coverage, lines and branches                 99.65%, 98.74%
mutants                                      96.7% (29 of 30), 100% in control logic (20 of 20)
port skew on ``clk``                         0.24 ns (at most 0.5)
full-load power, typical corner              85.61 mW
idle / full, partial / full, standard cells  8.2%, 49.2%
clock-gate share                             97.2%
IR drop, VDD and VSS                         0.896%, 0.902% (10.8 mV)
die                                          9,703,225 um2, at most 9,710,000
utilization entering placement               51.7%
scan chains                                  1,603 to 1,604 flops
DRC, LVS                                     no marker, 27 of 27 LVS items
===========================================  ==================================================

The GDS checksum differed from one clone to the next while the DEF did not, so
release 1.0 has no recorded checksum. Since release 1.1 the GDS is written
without time stamps, and two clean builds give one checksum
(runs/release_2.rst).

=======  =======  =======  ===  ==============================================================================
version  design   records  GDS  verdict
=======  =======  =======  ===  ==============================================================================
1.0      d46b8a0  5376cc3  \-   ``SIGNOFF PASS`` from ``make signoff`` and ``signoff run --release``
                                (runs/release_1.rst)
=======  =======  =======  ===  ==============================================================================
