Revision 4: a swap waits for a BIST, and DONE rises alone, in metal on every part
=================================================================================

Revision 4 mends two faults of the BIST that every earlier revision has. A
frame swap, from ``COMMAND.SWAP`` or the frame timer, was taken while a BIST
started or ran, so the fitter drained macros that the engines held, its
lanes took stale read data (``check_read_answered`` failed at the first
drain read) and the drain outlived its limit of 4,200 cycles. And the edge
that ended a run raised ``DONE`` together with ``PASS`` and the fail bits,
which cross into the TAP's capture with no synchronizer, so a Capture-DR
that met that edge could read ``DONE`` beside a stale ``PASS``. The RTL
change is in rtl/revision4 (with revision 3's four files kept in
rtl/revision3) and in rtl/; doc/plan.rst, Revision 4, gives the gates.
flow/revision4_change.tcl makes it with the metal-fix stage on the routed
revision 3 layout of each released part (``make rev4-eco``, with
``PART=111`` and ``PART=compact``). ``ID`` reads ``0x5D04`` and the IDCODE is
``0x45D47001``.

Each part's revision 3 is rebuilt from committed files and held to its
record first (runs/rev3_100mhz.sha256, rev3_grade111.sha256,
rev3_compact.sha256). The ECO helpers that the revision 3 and 4 change
scripts share moved into flow/metal_eco.tcl for this release; the revision 3
DEF of every part rebuilt from them byte for byte, so its GDS still equals
its record.

Gate-level change
-----------------

===================================  ===============================================  ===========  ===========  ===========
RTL term                             edit                                             100 MHz      grade        compact
===================================  ===============================================  ===========  ===========  ===========
swap held by ``bist_blocked``        OR2 of ``drain_busy`` (or its copy) and          2 pins on    OR3 pin      OR3 pin
                                     ``eco3_bist_blocked`` into each pin that leads   ``net6232``  ``_25820_``  ``_26050_``
                                     to ``fit_start`` or ``swap_pending``
``ending <= finish``                 spare scan flop on ``done``'s clock and reset    g26          g20          g26
``done`` set by ``ending``           ``done``'s AO21 ``B1`` from ``finish`` to        ``_30963_``  ``_32302_``  ``_32347_``
                                     ``ending``
``ending`` in the clock request      NOR2 and INV at the BIST clock gate's enable     ``_04748_``  ``_05019_``  ``_05069_``
revision 4                           ``ID`` bits 0 to 2, IDCODE bits 28 to 30         ties         ties         ties
spares used, nets routed again                                                        4, 20        4, 20        4, 20
===================================  ===============================================  ===========  ===========  ===========

Each part's full list of edits stands in flow/revision4/change_100mhz.txt,
change_grade111.txt and change_compact.txt, which ``make check-rev4-change``
compares in every ``make signoff``.

Trials
------

=====  ==========================================================  ==============================================
trial  change                                                      result
=====  ==========================================================  ==============================================
1      the OR2 for the clock request beside the clock gate         compact: the nearest free OR2 stood 358 um
                                                                   away and ``ending``'s slew reached 0.32 ns
                                                                   (limit 0.30)
2      NOR2 and INV at the enable's logic net, beside the          compact: met, +0.176 ns
       controller; the swap gated at the one pin that reads
       ``drain_busy`` ahead of ``fit_start``
3      trial 2 on the 100 MHz part                                 no such pin: the netlist reads ``drain_busy``
                                                                   through an inverter pair into two copies of
                                                                   ``~drain_busy & ~clearing``
4      the swap gated at the net behind ``fit_start``'s D          100 MHz: equivalence inconclusive, the pending
                                                                   flag and five swap loads take the second copy
                                                                   (``_04528_``); the stage's floor missed by
                                                                   21 ps (+0.244 against +0.265 from sign-off)
5      every pin that reads a same-sign copy of ``drain_busy``     met on every part; equivalent on every part
       and reaches ``fit_start`` or ``swap_pending`` within five
       cells; the floor from the stage's own revision 3 figure
=====  ==========================================================  ==============================================

The floor of trial 4 came from revision 3's sign-off figure (+0.315 ns), but
the stage itself had measured revision 3 at +0.276 ns, so revision 4 was
held to 11 ps below its own starting point. The 100 MHz part's worst path is
revision 3's (``u_mbist.run`` through ``~start`` into ``response_data[6]``),
32 ps slower in the stage after the nets beside it were routed again; the
floors now come from the stage's revision 3 figures (doc/plan.rst,
Revision 4).

Stage figures (extracted by the stage, slow setup and fast hold, every mode):

=====================  ==========  ==========  ==========
figure                 100 MHz     grade       compact
=====================  ==========  ==========  ==========
setup, func and bist   +0.244 ns   +0.280 ns   +0.176 ns
setup, shift           +1.855 ns   +1.390 ns   +1.859 ns
hold                   +0.070 ns   +0.065 ns   +0.071 ns
floor                  +0.226 ns   +0.227 ns   +0.128 ns
=====================  ==========  ==========  ==========

Equivalence and netlist runs
----------------------------

``make equiv-rev4`` proves each part's revision 4 netlist equivalent to the
revision 4 RTL (exit 0 on all three). Sign-off's equiv and rtl checks then
compare the final netlists with revision 4's synthesized netlist and RTL.

``bist_swap`` on each part's final netlist (``make bench-netlist
BENCH_RUN=bist_swap BENCH_ARGS=+max_failures=200``, ``+period_ns=9.0`` on
the grade, each in a folder of its own):

==============================  ===========  =======================================================
netlist                         result       failures
==============================  ===========  =======================================================
100 MHz, revision 4 final       pass
grade, revision 4 final         pass
compact, revision 4 final       pass
100 MHz, revision 3 final       16 fails     ``ID`` and IDCODE of revision 3; in both cases
                                             ``FRAME_COUNT`` 1 and ``DRAIN_BUSY`` 1 during the run,
                                             ``status[1]`` high for 9,486 and 11,046 cycles, the
                                             capture and the read after the run ``0x6000``
compact, revision 3 final       16 fails     the same cases
grade, revision 3 final         11 fails     the same in the SWAP case; the timer case stops at a
                                             swap taken right after the request
==============================  ===========  =======================================================

Sign-off
--------

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``, then ``make
signoff-111`` and ``make signoff-compact`` with the same settings, one after
the other, in the working tree at ecfa439 (06:26 to 07:58). Each builds the part's base and revisions from committed
files against their records, the revision 4 synthesis, the change record,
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
setup, slow, func and bist         +0.299 ns (+0.315)    +0.277 ns (+0.274)    +0.180 ns (+0.181)    at least +0.10 ns
setup, slow, shift                 +1.856 ns             +1.458 ns             +1.860 ns             met
hold, fast, func, shift and bist   +0.072 ns             +0.067 ns             +0.067 ns             at least +0.05 ns
frozen: cells added, removed,      1, 6, 0, 0, 67 (on    1, 6, 0, 0, 59        1, 6, 0, 0, 56        placement and base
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
boundary scan, X check             IDCODE ``45d47001``,  the same, 0 of 1,309  the same, 0 of 1,309  pass
                                   0 of 1,317 unknown
port skew at ``clk``, slow         0.291 ns              0.435 ns              0.411 ns              at most 0.5 ns
clock arrival, slow, mean          2.526 ns              2.376 ns              2.648 ns              reported
=================================  ====================  ====================  ====================  ======================

Figures in parentheses are revision 3's sign-off. The frozen check compares
with the base (revision 1's for the 100 MHz part, revision 2's for the
others); its placement, base-layer and pin items report no change, and its
clock-tree item lists ``spare_g26_sdfrbpq_1_0`` (``spare_g20_sdfrbpq_1_0`` on
the grade) as the one allowed change. The power, drop, idle and partial
figures equal revision 3's to the digits given; doc/power_report.rst,
doc/ir_report.rst and their grade and compact copies are written anew from
these runs. The grade's pad list and ``check-parts`` (127 lines, 65 LEF pins,
outline) are unchanged, and so are the other parts' pad lists.

``make spare-report`` after the fix: the 100 MHz part passes with 22 spares
used of 551. The grade (18 used) and the compact part (18 used) still fail
on the kinds of revision 3, the grade's OR2 at a 95th percentile of
370.1 um and the compact part's BUF4 at 402.2 um, against 350 um.

Fresh clones
------------

Three fresh clones of 351b2df, each with an empty build folder and an empty
home (``env -i``), ran ``make check-records`` side by side with 4 layout
threads each (08:36 to 08:55): every GDS rebuilt from committed files equal
to its record.

=================  ====================  ====================  ====================
GDS                100 MHz part          111 MHz grade         compact part
=================  ====================  ====================  ====================
base               ``40ab97e5...``
revision 2         ``f002e2f1...``       ``9146f23c...``       ``25be2ef6...``
revision 3         ``ebc6f158...``       ``61598efd...``       ``30f17fd1...``
revision 4         ``b47bb65d...``       ``a3eb187d...``       ``a3a6f2d0...``
=================  ====================  ====================  ====================

The same clones then ran the whole flow with the release bars, one after
the other (``make signoff SIGNOFF_FLAGS=--release``, ``PART=111`` and
``PART=compact``, 8 and 12 jobs, 08:56 to 10:27), each comparing its figures with
the rows that the working-tree runs recorded:

.. code-block:: text

   SIGNOFF PASS sundial_chip: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sundial_chip_111: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sundial_chip_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed    (each part)
   0 of 8 netlist checks failed                (each part)

A clone holds no copy of the locked limits, so ``lock`` is not applicable
there, as in release 1.5. Every clone's working tree was clean after its
runs but for the home folder that the run was given.

The stricter antenna deck (``make antenna-strict`` with 2 threads) then ran
on each clone's revision 4 GDS, and the kit's extra DRC rules (``make
drc-extra``) on the 100 MHz part's, beside each other (10:28 to 11:16):

=========================  ==========================  ==========================  ==========================
check                      100 MHz part                111 MHz grade               compact part
=========================  ==========================  ==========================  ==========================
``make antenna-strict``    no marker in 31 rules       no marker in 31 rules       no marker in 31 rules
``make drc-extra``         drc 3 of 3 passed, 49 min   not run                     not run
=========================  ==========================  ==========================  ==========================

The extra DRC run leaves only the 846 markers inside the kit's pads, where a
bond pad meets its I/O cell, which the check notes and does not count, as on
revision 3. The extra DRC rules were not run on the grade's and the compact
part's revision 4 GDS; they passed on revision 3 (runs/eco_3.rst), from
which revision 4 differs in 20 nets of Metal1 to Metal5 and their vias.
