Revision 5: READY stays 0 after a BIST until the reset, in metal on every part
==============================================================================

Revision 4 raised ``DONE`` one edge after the run fell, from the BIST
controller's register ``ending``. That left one ``clk`` cycle after every
run that ended by itself in which neither ``BUSY`` nor ``DONE`` was 1, and
the register file loaded ``READY`` from those two alone:

.. code-block:: systemverilog

   ready <= (clear_finished || bank_clearing == 4'd0) && !bist_busy && !bist_result[14];

With S the edge that accepts a request, ``BUSY`` fell at S + 10,251,
``DONE`` rose at S + 10,252 and ``READY`` was 1 from S + 10,252 to
S + 10,253. ``READY`` gates each lane's reference path into the pulse
tracker and ``CNT_REF``, drives ``STATUS.READY`` and ``status[0]``, and is
the BIST controller's ``core_idle``, so in that cycle a reference photon on
an enabled lane was counted and tracked, the pins and a ``STATUS`` read
could show ``READY``, and a request taken at S + 10,253 started a second
run while ``DONE`` was 1. That also broke the first clause of the MBIST
result's crossing reason in every sign-off configuration ("a run starts
only while DONE is 0").

The mend passes ``ending`` to the register file as ``bist_ending`` and adds
``!bist_ending`` to ``READY``'s next state, in rtl/revision5 (revision 4's
four changed files kept in rtl/revision4) and in rtl/ at both column counts
(86c7ebf). ``make equiv-kept``: rtl/ at 256 columns EQUIVALENT to
rtl/revision5. The crossing reason now rests on ``READY``: a run starts
only while ``READY`` is 1, and ``READY`` is 0 from a run's second cycle to
the reset, so every run starts with ``DONE`` at 0.

flow/revision5_change.tcl makes the change with the metal-fix stage on the
routed revision 4 layout of each released part (``make rev5-eco``, with
``PART=111`` and ``PART=compact``). Revision 4 left ``ending`` on the net
``eco4_ending``, the Q of its spare flop, so no register is added: an
inverter of ``eco4_ending`` and an AND2 of ``ready``'s old next state with
it go in front of ``ready``'s ``D`` pin. The first form tried was
equivalent on every part, so there was one trial. ``ID`` reads ``0x5D05``
and the IDCODE is ``0x55D47001``.

Gate-level change
-----------------

==============================  ==========================================  ==============  ==============  ==============
RTL term                        edit                                        100 MHz         grade           compact
==============================  ==========================================  ==============  ==============  ==============
``!bist_ending`` in ``ready``   inverter of ``eco4_ending``                 g23, 92 um      g00, 103 um     g23, 180 um
                                AND2 of ``ready``'s old next state and the  g23, 25 um,     g00, 51 um,     g05, 24 um,
                                inverter, into ``ready``'s ``D``            ``_09374_``     ``_10770_``     ``_10678_``
revision 5                      ``ID`` bit 0, IDCODE bit 28                 ties            ties            ties
spares used, nets routed again                                              2, 9            2, 9            2, 9
==============================  ==========================================  ==============  ==============  ==============

The distance is from the spare to the centre of the pins it joins. Each
part's full list of edits stands in flow/revision5/change_100mhz.txt,
change_grade111.txt and change_compact.txt, which ``make check-rev5-change``
compares in every ``make signoff``.

Stage figures (extracted by the stage, slow setup and fast hold, every
mode) equal revision 4's on every part, since ``READY``'s path is far from
the worst:

=====================  ==========  ==========  ==========
figure                 100 MHz     grade       compact
=====================  ==========  ==========  ==========
setup, func and bist   +0.244 ns   +0.280 ns   +0.176 ns
setup, shift           +1.855 ns   +1.390 ns   +1.859 ns
hold                   +0.070 ns   +0.065 ns   +0.071 ns
floor                  +0.194 ns   +0.230 ns   +0.126 ns
=====================  ==========  ==========  ==========

Every part's base and revisions 2 to 4 rebuilt from committed files equal
to their records before the fix (``make check-records`` within ``make
signoff``); rtl/revision5 takes the kept files' new place, and synthesis of
each earlier revision gave the same netlist as before.

Equivalence and netlist runs
----------------------------

``make equiv-rev5`` proves each part's revision 5 netlist equivalent to the
revision 5 RTL (exit 0 on all three). Sign-off's equiv and rtl checks then
compare the final netlists with revision 5's synthesized netlist and RTL.

``bist_ready`` and ``bist_second`` on each part's final netlists (``make
bench-netlist BENCH_RUN=... BENCH_ARGS=+max_failures=200``, ``+period_ns=9.0``
on the grade):

==========================  ===========  ===========  ==============================================================
netlist                     bist_ready   bist_second  failures
==========================  ===========  ===========  ==============================================================
100 MHz, revision 5 final   pass         pass
grade, revision 5 final     pass         pass
compact, revision 5 final   pass         pass
100 MHz, revision 4 final   10 fails     11 fails     ``ID`` and IDCODE of revision 4 at start and end; in
                                                      ``bist_ready`` ``status[0]`` and ``STATUS`` show ``READY``
                                                      after ``DONE`` rises, ``CNT_REF`` 2, ``CENTROID`` set; in
                                                      ``bist_second`` the request taken at S + 10,253 reads
                                                      ``0x8000`` and starts a run (``STATUS`` ``0x0010``)
grade, revision 4 final     10 fails     11 fails     the same, ``CENTROID`` 196 at 9.0 ns
compact, revision 4 final   10 fails     11 fails     the same
==========================  ===========  ===========  ==============================================================

The aims at S + 10,252 and S + 10,254 are refused on revision 4 too, so the
sweep brackets the one faulty edge.

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, then ``make
signoff-111`` and ``make signoff-compact`` with the same settings, one after
the other, in the working tree with the design at 6765f62 (12:34 to 14:05).
Each builds the part's base and revisions 2 to 4 from committed files
against their records, the revision 5 synthesis, the change record,
equivalence and the views, runs the whole sign-off, then the own netlist
checks and the latency testbench. Each ends:

.. code-block:: text

   SIGNOFF PASS sundial_chip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sundial_chip_111: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sundial_chip_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   0 of 8 netlist checks failed        (each part)
   FIGURE latency_cycles 9             (each part)

=================================  ====================  ====================  ====================  ======================
figure                             100 MHz part          111 MHz grade         compact part          goal
=================================  ====================  ====================  ====================  ======================
setup, slow, func and bist         +0.299 ns (+0.299)    +0.277 ns (+0.277)    +0.180 ns (+0.180)    at least +0.10 ns
setup, slow, shift                 +1.856 ns             +1.458 ns             +1.860 ns             met
hold, fast, func, shift and bist   +0.072 ns             +0.067 ns             +0.067 ns             at least +0.05 ns
frozen: cells added, removed,      1, 6, 0, 0, 71 (on    1, 6, 0, 0, 66        1, 6, 0, 0, 64        placement and base
resized, moved; nets rerouted      revision 1's base)                                                layers unchanged, the
                                                                                                     spare flop the one
                                                                                                     clock-tree exception
full-load power, typical           83.51 mW              92.36 mW              83.33 mW              reported
idle / full, standard cells        7.1%                  6.1%                  6.8%                  at most 15%
partial / full, standard cells     48.0%                 47.5%                 48.2%                 at most 50%
flops behind a clock gate          97.4%                 97.4%                 97.4%                 at least 90%
macros enabled idle, masked banks  none                  none                  none                  none
IR drop VDD, VSS                   0.879%, 0.867%        0.971%, 0.927%        0.749%, 0.748%        at most 1.6%
coverage lines, branches           99.66%, 98.75%        99.66%, 98.75%        99.66%, 98.75%        at least 90%
mutants all, control               29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20    26 of 30, 14 of 20
boundary scan, X check             IDCODE ``55d47001``,  the same, 0 of 1,309  the same, 0 of 1,309  pass
                                   0 of 1,317 unknown
port skew at ``clk``, slow         0.291 ns              0.435 ns              0.411 ns              at most 0.5 ns
clock arrival, slow, mean          2.526 ns              2.376 ns              2.648 ns              reported
=================================  ====================  ====================  ====================  ======================

Figures in parentheses are revision 4's sign-off. The frozen check compares
with the base (revision 1's for the 100 MHz part, revision 2's for the
others); its placement, base-layer and pin items report no change, and its
clock-tree item lists revision 4's spare flop as the one allowed change,
since revision 5 adds no cell to a clock net. Power, drop and the ratios
equal revision 4's to the digits given. The IR reports and layout pictures
in doc/, doc/grade111 and doc/compact are written from these runs; the
power reports and pad lists came out unchanged, and the grade's
``check-parts`` passes. The surviving mutant is 32 (the tracker's
``mean0_valid`` never reset), as on revision 4.

``make spare-report`` after the fix: the 100 MHz part passes with 24 spares
used of 551. The grade (20 used) and the compact part (20 used) still fail
on the kinds of revision 3, the grade's OR2 at a 95th percentile of
370.1 um and the compact part's BUF4 at 402.2 um, against 350 um; revision
5 took neither kind.

Fresh clones
------------

Fresh clones of 324aa95 (100 MHz part) and 7b0a5b4 (grade and compact
part), each with an empty build folder and an empty home (``env -i``), ran
``make check-records`` with 4 layout threads (13:43 to 14:44, the grade and
the compact part one after the other beside the working tree's sign-offs):
every GDS rebuilt from committed files equal to its record.

=================  ====================  ====================  ====================
GDS                100 MHz part          111 MHz grade         compact part
=================  ====================  ====================  ====================
base               ``40ab97e5...``
revision 2         ``f002e2f1...``       ``9146f23c...``       ``25be2ef6...``
revision 3         ``ebc6f158...``       ``61598efd...``       ``30f17fd1...``
revision 4         ``b47bb65d...``       ``a3eb187d...``       ``a3a6f2d0...``
revision 5         ``b1454a2c...``       ``590ea5e0...``       ``a282a8ae...``
=================  ====================  ====================  ====================

The 100 MHz part's clone then ran the whole flow with the release bars
(``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``, 14:15 to 14:45),
comparing its figures with the rows that the working-tree run recorded:

.. code-block:: text

   SIGNOFF PASS sundial_chip: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed
   0 of 8 netlist checks failed
   FIGURE latency_cycles 9

The grade's clone did the same with ``make signoff-111 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` (15:30 to 16:27), and the compact part's with
``make signoff-compact SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` (17:09 to
17:36), each ending the same way:

.. code-block:: text

   SIGNOFF PASS sundial_chip_111: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sundial_chip_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed    (each part)
   0 of 8 netlist checks failed                (each part)
   FIGURE latency_cycles 9                     (each part)

A clone holds no copy of the locked limits, so ``lock`` is not applicable
there. Every clone's working tree was clean after its runs.

The stricter antenna deck (``make antenna-strict`` with 2 threads) ran on
each part's revision 5 GDS in the working tree, the 100 MHz part's beside
its own sign-off and the others beside the 512-column part's (12:36 to
13:13 and 14:46 to 15:17): no marker in 31 rules on any of the three. The kit's extra DRC rules were not run on revision 5; they passed on
the 100 MHz part's revision 4 and on the other parts' revision 3
(runs/eco_4.rst, runs/eco_3.rst), and revision 5 differs from revision 4 in
9 nets of Metal1 to Metal5 and their vias.
