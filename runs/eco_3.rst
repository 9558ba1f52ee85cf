Revision 3: the requests that meet a BIST or a reset, in metal on every part
============================================================================

Revision 3 gives one outcome to the four cases of review rows R33, R38, R39
and R40, and reads revision 3 in ``ID`` and the IDCODE. It is one change,
flow/revision3_change.tcl, made by the metal-fix stage flow/metal_eco.tcl on
the routed revision 2 layout of each part (``make rev3-eco``, with
``PART=111`` and ``PART=compact`` for the other parts). No cell is added,
removed, moved or resized, and only the touched nets are routed again on
Metal2 to Metal5 with Metal1 pin access.

Each part's revision 2 is first rebuilt from committed files and held to its
record: the 100 MHz part's base (runs/base_1.sha256) and revision 2
(runs/rev2_1.sha256, recorded in this release from runs/eco_2.rst), the
grade's (runs/grade111_1.sha256) and the compact part's
(runs/compact_1.sha256). ``make check-base`` and ``make check-rev2`` compare
them in every ``make signoff``.

Gate-level change
-----------------

The change finds its nets from the registers and macro pins that synthesis
names and takes the nearest free spare of each kind. The BIST controller's
``~start`` has no such anchor and is named per part (an OR4 on the 100 MHz
and compact parts, a NAND4 on the grade), and so is a copy of
``~spectrum_start`` that the 100 MHz part's netlist gives the pending flag.
The full list of each part's edits is in flow/revision3/change_100mhz.txt,
change_grade111.txt and change_compact.txt, which the stage writes and
``make check-rev3-change`` compares.

==============================  ==============================================  ========  ========  ========
RTL term                        edit                                            100 MHz   grade     compact
==============================  ==============================================  ========  ========  ========
``lanes_enabling`` (R40)        OR2 of the lane enables' D, OR2 with            2 OR2     2 OR2     2 OR2
                                ``~start`` into the BIST controller's loads     5 loads   4 loads   4 loads
``bist_blocked`` (R33)          INV of ``run`` beside it, NAND2 with            NAND2,    NAND2,    NAND2,
                                ``~start``, INV                                 2 INV     2 INV     2 INV
``spectrum_start`` gated        AND2 at the decode's logic net, the             AND2      AND2      AND2
                                immediate read kept on the raw decode
pending flag's copy             OR2 on ``_10156_``                              OR2       none      none
refused read flag               A21OI and INV into ``read_table_refused[0]``    yes       yes       yes
store read (``A_REN``,          INV beside ``run``, AND2, OR2, a BUF4 on        5 cells   5 cells   5 cells
``A_MEN``)                      each macro pin
reset synchronizers (R38,       ``RESET_B`` of three second stages to one       TIEHI     TIEHI     TIEHI
R39)                            spare tie-high
revision 3                      ``ID`` bit 0 and IDCODE bit 28                  ties      ties      ties
spares used                                                                     15        14        14
nets routed again                                                               41        39        38
==============================  ==============================================  ========  ========  ========

Trials
------

The change took four forms before it met every floor and proved equal. The
stage's floor is each part's revision 2 setup less 0.05 ns, and never under
+0.10 ns (+0.266, +0.224 and +0.131 ns), with +0.05 ns of hold.

=====  ====================================================  =========  =========  =========  ==============================
trial  change                                                100 MHz    grade      compact    result
=====  ====================================================  =========  =========  =========  ==============================
1      lane enables' ``Q | D`` into the start gate,          -0.834     -3.524     -3.720     a CTRL write's data reached
       ``bist_blocked`` from ``run`` and its next state                                       the response register through
                                                                                              the start gate and the refusal
2      lane term on the controller's loads of ``~start``     -0.154     +0.101     +0.178     ``bist_blocked`` entered the
       alone, ``bist_blocked`` from ``~start``, the                                           immediate read, which selects
       immediate read's decode gated                                                          the response mux
3      trial 2 with relief buffers on ``run`` (100 MHz)      +0.296     +0.277     +0.178     equivalence inconclusive, X
       and an input gate on the decode (grade); table                                         check failed (R69, R71)
       registers without reset
4      a refused read loads no response, so the immediate    +0.276     +0.277     +0.178     met; equivalence exit 0 on
       read keeps the raw decode; ``rst_n`` synchronized                                      all three; X check passes
       at an edge instead of the table registers' reset
=====  ====================================================  =========  =========  =========  ==============================

Trial 3's forced immediate read failed equivalence on the response bits:
synthesis had left the response mux free for a part 0 read under an
immediate read, since the RTL never had one, so the mux gave the holding
register rather than 0. The specification was changed to the outcome that
the netlists give without a gate on each of the 16 response bits.

Equivalence and netlist runs
----------------------------

``make equiv-rev3`` proves each part's revision 3 netlist equal to the
revision 3 RTL (exit 0 on all three, 04:10 to 04:11), and sign-off's equiv
and rtl checks compare the final netlists with revision 3's synthesized
netlist and RTL. ``make check-xprop`` on each revision 3 netlist leaves 0 of
1,317 (100 MHz) and 0 of 1,309 control pins unknown.

The four runs of revision 3 pass on each part's revision 3 final netlist
and fail on its revision 2 final netlist, each case for its own reason
(``make bench-netlist BENCH_RUN=bist_spectrum,bist_lane,bist_trst,reset_table``,
with ``PART=111 BENCH_ARGS=+period_ns=9.0`` for the grade):

=================================  ==========  ===================================================
netlist                            result      first failures
=================================  ==========  ===================================================
100 MHz, revision 3 final          pass
compact, revision 3 final          pass
100 MHz, revision 2 final          71 fails    ID and IDCODE; CTRL in the accepting cycle starts
                                               the BIST (MBIST ``0x8000``); a ``SPECTRUM`` read at
                                               offsets 0 and 1 neither carried out nor refused;
                                               a table access with ``trst_n`` at offset 2 carried
                                               out; the status pins change when ``rst_n`` falls
compact, revision 2 final          71 fails    the same cases
grade, revision 3 final, 9.0 ns    pass
grade, revision 2 final, 9.0 ns    63 fails    the same cases
=================================  ==========  ===================================================

Sign-off
--------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, then ``make
signoff-111`` and ``make signoff-compact`` at 6 jobs each, side by side, in
the working tree at 154a618 plus ``equiv-rev3`` in the sign-off target
(04:58 to 06:12). Each ends:

.. code-block:: text

   SIGNOFF PASS sundial_chip: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sundial_chip_111: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS sundial_chip_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   0 of 8 netlist checks failed        (each part)
   FIGURE latency_cycles 9             (each part)

=================================  ====================  ====================  ====================  ======================
figure                             100 MHz part          111 MHz grade         compact part          goal
=================================  ====================  ====================  ====================  ======================
setup, slow, func and bist         +0.315 ns (+0.316)    +0.274 ns (+0.274)    +0.181 ns (+0.181)    at least +0.10 ns, at
                                                                                                     most 0.05 under rev. 2
setup, slow, shift                 +1.856 ns             +1.458 ns             +1.860 ns             met
hold, fast, func, shift and bist   +0.072 ns             +0.067 ns             +0.067 ns             at least +0.05 ns
frozen: cells added, removed,      1, 4, 0, 0, 54 (on    1, 2, 0, 0, 43        1, 2, 0, 0, 40        placement and base
resized, moved; nets rerouted      revision 1's base)                                                layers unchanged
full-load power, typical           83.51 mW              92.36 mW              83.33 mW              reported
idle / full, standard cells        7.1%                  6.1%                  6.8%                  at most 15%, within
                                                                                                     0.3 of revision 2
partial / full, standard cells     48.0%                 47.5%                 48.2%                 at most 50%, within
                                                                                                     0.3 of revision 2
flops behind a clock gate          97.4%                 97.4%                 97.4%                 at least 90%
macros enabled idle, masked banks  none                  none                  none                  none
IR drop VDD, VSS                   0.879%, 0.867%        0.971%, 0.927%        0.749%, 0.748%        at most 1.6%
coverage lines, branches           99.65%, 98.73%        99.65%, 98.55%        99.65%, 98.73%        as revision 2
mutants all, control               28 of 30, 20 of 20    28 of 30, 20 of 20    29 of 30, 20 of 20    as revision 2 (29 of
                                                                                                     30)
boundary scan, BIST, X check       IDCODE ``35d47001``,  the same, 0 of 1,309  the same, 0 of 1,309  pass
                                   BIST ``0x6000``, 0
                                   of 1,317 unknown
clock arrival, slow, mean          2.525 ns              2.376 ns              2.648 ns              reported
=================================  ====================  ====================  ====================  ======================

Figures in parentheses are revision 2's. The frozen check's placement,
base-layer, clock-tree and pin items report 0 changes on each part, and its
instance lists of the two layouts are identical; the added and removed counts
are the check's own, which its report does not break down. Revision 2 gave
0 added and 4 removed on the 100 MHz part, where the four are the tie cells
of the revision bits that stand open (runs/eco_2.rst).

Mutant 17 (the tracker's clock-gate test enable held at 1) is proved
equivalent by sign-off in about 15 s against its 18 s limit. In the
working-tree runs of the 100 MHz part and the grade, beside two other
sign-offs, the proof ran out and the mutant counted as survived, so those
runs give 28 of 30; alone it is proved, and the draws give 29 of 30 as in
revision 2 (doc/verification.rst, Mutants, where the argument that no pin
can show it is written out).

Worst path of each class that the fix touched, slow corner, sign-off's
parasitics (``make path-classes``):

=========================  ================  ================  ================
class                      100 MHz part      111 MHz grade     compact part
=========================  ================  ================  ================
response_data              +0.333 ns         +0.475 ns         +0.737 ns
clock-gate enables         +0.596 ns         +0.770 ns         +0.737 ns
status outputs             +0.315 ns         +0.498 ns         +0.181 ns
register to register fmax  103.4 MHz         114.6 MHz         108.0 MHz
=========================  ================  ================  ================

The 100 MHz part's worst register path runs from ``u_mbist.run`` through
``~start`` (``_08818_``, routed again) into ``response_data[6]``, the path
that revision 2's refusal already used. The spectrum read's address gates
(``clockgate$_556``, ``$_557``) keep +4.8 ns. The store's ``A_REN`` hold is
+0.072 ns at the fast corner on the 100 MHz part, its worst hold path.

Other checks on each part's revision 3 layout: ``make check-views`` passes at
the slow, typical and fast corners, ``make check-views-faults`` fails as it
must on status[3] moved onto spi_sclk's bond pad, found by query on each
part, ``make pad-list`` leaves doc/pads.rst, doc/grade111/pads.rst and
doc/compact/pads.rst unchanged, and ``make signoff-111``'s ``check-parts``
finds the pad lists (127 lines), the 65 LEF pins and the outline of the two
3.1 mm parts equal.

``make spare-report`` lists the spares left. On the 100 MHz part it passes
(18 used of 551, every kind within the bounds). On the grade and the compact
part it fails on one kind each: the nearest free OR2 on the grade lies
839.5 um from the farthest logic cell with a 95th percentile of 370.1 um,
and the nearest free BUF4 on the compact part 590.8 um with 402.2 um,
against the plan's 1,000 and 350 um. Both parts used 14 of their 570 and 551
spares. The report is not among the sign-off's or the own checks; it is
listed as open.

GDS checksums of revision 3: runs/rev3_100mhz.sha256 (ebc6f158...),
runs/rev3_grade111.sha256 (61598efd...) and runs/rev3_compact.sha256
(30f17fd1...), compared by ``make check-rev3`` in every ``make signoff``.

Fresh clones
------------

Three fresh clones of 04376e6 (the design of 154a618 with the records of
5ae7619 and the planted-fault define), each with an empty build folder and
an empty home (``env -i``), ran side by side at ``SIGNOFF_JOBS=5`` from
07:01:

=================================  ======================================  ======================================  ======================================
step                               100 MHz part (``make signoff``)         111 MHz grade (``make signoff-111``)    compact part (``make signoff-compact``)
=================================  ======================================  ======================================  ======================================
base GDS                           equal to runs/base_1.sha256             (none)                                  (none)
                                   (40ab97e5...)
revision 2 GDS                     equal to runs/rev2_1.sha256             equal to runs/grade111_1.sha256         equal to runs/compact_1.sha256
                                   (f002e2f1...)                           (9146f23c...)                           (25be2ef6...)
gate-level change                  equal to change_100mhz.txt              equal to change_grade111.txt            equal to change_compact.txt
revision 3 GDS                     equal to runs/rev3_100mhz.sha256        equal to runs/rev3_grade111.sha256      equal to runs/rev3_compact.sha256
                                   (ebc6f158...)                           (61598efd...)                           (30f17fd1...)
sign-off                           ``SIGNOFF PASS`` 30 passed, record 25   ``SIGNOFF PASS`` 30 passed, record 25   ``SIGNOFF PASS`` 30 passed, record 25
                                   of 25                                   of 25                                   of 25
own checks, latency                0 of 8 failed, 9 cycles                 0 of 8 failed, 9 cycles                 0 of 8 failed, 9 cycles
pad list                           (not in this target)                    unchanged; ``check-parts`` equal (127   unchanged
                                                                           lines, 65 LEF pins, outline) and its
                                                                           fault case failing
mutants                            29 of 30 (only 32 survives)             29 of 30                                29 of 30
time                               63 min                                  75 min (with the 100 MHz views)         53 min
``signoff run ... --release``      ``SIGNOFF PASS`` 30 passed, record 25   ``SIGNOFF PASS`` 30 passed, record 25   ``SIGNOFF PASS`` 30 passed, record 25
                                   of 25, 47 min (second run, see below)   of 25, 50 min                           of 25, 46 min
working tree after                 clean                                   clean                                   clean
=================================  ======================================  ======================================  ======================================

Each ``signoff`` line ends ``not applicable: lock, rebuilt, levels,
faults``: a clone holds no copy of the locked limits to compare, as in
release 1.2 (runs/eco_2.rst). Setup, hold, power and IR in every clone equal
the working-tree figures above to the last digit given (100 MHz +0.31539 ns
and +0.072174 ns, 83.509 mW; grade +0.27427 and +0.066609 ns, 92.362 mW;
compact +0.18122 and +0.067393 ns, 83.333 mW). By mode, from each clone's
sign-off timing:

=======================  ==============  ==============  ==============
worst slack (ns)         100 MHz part    111 MHz grade   compact part
=======================  ==============  ==============  ==============
setup, slow, func        +0.315          +0.274          +0.181
setup, slow, bist        +0.315          +0.274          +0.181
setup, slow, shift       +1.856          +1.458          +1.860
hold, fast, func         +0.072          +0.067          +0.067
hold, fast, bist         +0.072          +0.067          +0.067
hold, fast, shift        +0.072          +0.067          +0.067
=======================  ==============  ==============  ==============

The 100 MHz part's first release run was killed by the kernel for want of
memory at 08:33, after its rtl check, when two extra DRC runs (below) had
started beside three sign-offs; it was run again in the same clone, once
the grade's release run had ended (09:05 to 09:52). The release runs of the
100 MHz and the compact part, each beside an extra DRC run, counted mutant
17 as survived (28 of 30), as described under Sign-off; the grade's gave 29
of 30.

The kit's extra DRC rules (``make drc-extra``) and the stricter antenna
deck (``make antenna-strict``) ran on each clone's revision 3 GDS after its
release run:

=======================  ========================  ========================  ========================
check                    100 MHz part              111 MHz grade             compact part
=======================  ========================  ========================  ========================
``make drc-extra``       drc 3 of 3 passed, 57     drc 3 of 3 passed, 57     drc 3 of 3 passed, 38
                         min                       min                       min
``make antenna-strict``  no marker in 31 rules,    no marker in 31 rules,    no marker in 31 rules,
                         33 min                    33 min                    29 min
=======================  ========================  ========================  ========================

Each extra DRC run leaves only the 846 markers inside the kit's pads, where
a bond pad meets its I/O cell (``Pad.fR_*``), which the check notes and does
not count, as on revision 2.


Spares left after revision 3 (``make spare-report`` in the clones): 533 of
551 on the 100 MHz part (18 used by revisions 2 and 3; the report passes,
every kind's 95th percentile at most 315.9 um), 556 of 570 on the grade and 537 of 551 on
the compact part. The grade's report fails on OR2 (27 left in 27 groups, 95th
percentile 370.1 um) and the compact part's on BUF4 (27 left in 27 groups,
402.2 um); every other kind's 95th percentile is at most 335.1 um on the
grade and 308.4 um on the compact part.
