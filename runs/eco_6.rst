Revision 6: the core ring keeps TM2.bR, in the top two masks of every part
==========================================================================

The grid step (flow/grid.tcl) draws the core ring as two loops 10 um wide
and 3 um apart, VDD outside and VSS inside, with the west and east sides
on TopMetal1 and the south and north sides on TopMetal2. The kit's
recommended rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider than
5.0 um where the two run side by side for more than 50 um, so the two
loops' TopMetal2 sides broke it along the whole core width, on every part.
The sign-off's drc check passed on every revision 5 GDS.

The kit's deck and the project's check
--------------------------------------

The kit's deck has TM2.bR as a separation between TopMetal2 and its own
part wider than 5 um. Run alone (the kit's run_drc.py, ``--table=topmetal2``,
recommended rules on, one process) it gave no marker on the 100 MHz part's
revision 1 GDS, whose TopMetal2 revision 5 keeps (69 s), nor on a layout of
two TopMetal2 lines 10 um wide, 200 um long and 3 um apart. The sign-off's
drc check runs the same deck (591 rules, the Pad.fR markers of the kit's
pads noted) and passes.

scripts/tm2_wide_space.py measures the rule as the kit's rule table states
it: every pair of TopMetal2 edges under 5.0 um apart whose projection is
over 50 um, where one edge lies on a part of a line wider than 5.0 um that
alone runs over 50 um beside the other edge. ``make tm2-check`` runs it on
the release GDS. ``make tm2-check-fault`` (a CI step) fails on the pair of
lines 3 um apart and passes on the same lines 5 um apart beside a pair of
2.2 um lines 3 um apart. On each part's revision 5 GDS (d4f8f56):

==============  ================================================  ============================
part            markers                                           space, parallel run
==============  ================================================  ============================
100 MHz part    (1557.36, 346.38), (1557.36, 2768.34)             3.000 um over 2,418.96 um
111 MHz grade   (1557.36, 346.38), (1557.36, 2768.34)             3.000 um over 2,418.96 um
compact part    (1391.04, 346.38), (1391.04, 2435.70)             3.000 um over 2,086.32 um
512 columns     (1980.72, 346.38), (1980.72, 3615.06)             3.000 um over 3,265.68 um
==============  ================================================  ============================

The 512-column part's row is its layout of the revision 5 RTL (its first
full layout is its release). Each marker is the centre of the edge pair, so
it lies in the middle of the 3 um gap at the middle of the core's width.

The fix
-------

flow/ring_fix.tcl moves the inner loop's two TopMetal2 sides 2 um toward
the core, with every TopVia2 array on them, on the routed revision 5 layout
(flow/revision6.mk, ``make rev6-eco``). The loops' TopMetal1 sides, the
TopMetal1 straps that end on the inner loop and every lower layer stay as
they are: each moved via still lies on the VSS TopMetal1 under it, which the
step checks. Moving the outer loop outward instead would have moved its
TopMetal1 sides, on which the Metal1 rails and the via stacks from Metal1
end, and so changed every mask. The step checks every new TopMetal2 shape
against TM2.b and TM2.bR and stops on a fault. Its list of changes is
build/rev6/eco/ring_fix.txt; on the 100 MHz part:

.. code-block:: text

   inner loop VSS, outer loop VDD, shift 2.0 um
   side TopMetal2 (347.880 2756.840) (2766.840 2766.840) -> (347.880 2754.840) (2766.840 2764.840)
   side TopMetal2 (347.880 347.880) (2766.840 357.880) -> (347.880 349.880) (2766.840 359.880)
   via via6_7_10000_10000_5_5_1960_1960 RING (2761.840 2761.840) -> (2761.840 2759.840)
   via via6_7_2200_10000_5_1_1960_1960 STRIPE (2720.080 352.880) -> (2720.080 354.880)
   ...
   moved 2 sides and 68 via arrays, added 0 fillers

The grade's list is the same. On the compact part the north side, moved,
would have stood 3.42 um above the top VSS TopMetal2 strap of the core
(2416.58 to 2418.78 um) over 2,058.82 um, which the step's own check
caught in the first trial. The step now fills such a gap across the length
that the strap and the side share, so that the two make one line:

.. code-block:: text

   side TopMetal2 (347.880 2424.200) (2434.200 2434.200) -> (347.880 2422.200) (2434.200 2432.200)
   side TopMetal2 (347.880 347.880) (2434.200 357.880) -> (347.880 349.880) (2434.200 359.880)
   filler TopMetal2 (375.380 2418.780) (2434.200 2422.200)
   moved 2 sides and 60 via arrays, added 1 fillers

The step writes only the DEF; the netlist is revision 5's file, copied. A
first form wrote the netlist from the database, which listed the same nets
in another order, so the copy replaced it.

==================  =================================  ================================  ================================
                    100 MHz part                       111 MHz grade                     compact part
==================  =================================  ================================  ================================
revision 6 GDS      fd2d417c (runs/rev6_100mhz)        c78421a9 (runs/rev6_grade111)     93b00ea7 (runs/rev6_compact)
``make tm2-check``  no marker, 276 TopMetal2 shapes    no marker, 276 shapes             no marker, 266 shapes
==================  =================================  ================================  ================================

Sign-off
--------

The sign-off configurations now read revision 6 (files.def, files.gds),
keep revision 5's synthesized RTL for equivalence and the RTL check, and
hold revision 6 to revision 5 in ``[frozen]``: ports, netlist, clock tree,
placement, base layers, pins, pin order and outline, and the layers
Metal1 to Metal5, Via1 to Via4 and TopVia1. A first run of the frozen check
with TopMetal1 in that list failed on ``layer/TopMetal1`` with the moved
TopVia2 arrays, which the check files under TopMetal1 as the DEF names
them, and on nothing else; TopMetal1 is therefore not listed. The check
gives ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=1`` (VSS) on each part.

Each part's whole sign-off ran with ``SIGNOFF_FLAGS=--record`` and
``SIGNOFF_JOBS=10``, one at a time: the compact part's in the working tree
with the flow and configuration of 29ca0b8, the others' at 839cf16, while
the documents of this release were being written. ``signoff run ... --only
lock,design`` then passed on all four configurations with the documents as
committed.

.. code-block:: text

   SIGNOFF PASS sundial_chip_compact: 30 passed; not applicable: rebuilt, levels, faults, record   (09:14 to 09:38)
   SIGNOFF PASS sundial_chip: 30 passed; not applicable: rebuilt, levels, faults, record           (09:40 to 10:00)
   SIGNOFF PASS sundial_chip_111: 30 passed; not applicable: rebuilt, levels, faults, record       (10:01 to 10:25)

=================================  ==================  ==================  ==================
figure                             100 MHz part        111 MHz grade       compact part
=================================  ==================  ==================  ==================
setup, slow (func, bist)           +0.299 ns           +0.277 ns (9 ns)    +0.180 ns
hold, fast, every mode             +0.072 ns           +0.067 ns           +0.067 ns
full-load power                    83.51 mW            92.36 mW            83.33 mW
IR drop, VDD and VSS               0.879%, 0.867%      0.971%, 0.926%      0.749%, 0.739%
frozen                             18 of 18            18 of 18            18 of 18
drc, lvs                           3 of 3, 27 of 27    3 of 3, 27 of 27    3 of 3, 27 of 27
own netlist checks, latency        0 of 8 failed, 9    0 of 8 failed, 9    0 of 8 failed, 9
=================================  ==================  ==================  ==================

Setup, hold and power equal revision 5's, since no signal wire moved. The
VSS drop of the compact part fell from 0.748% to 0.739%, since its north
side now joins the top VSS strap, and the grade's from 0.927% to 0.926%;
the 100 MHz part's rails read as on revision 5. Every GDS of the chain (the 100 MHz part's base, revisions 2
to 5 of each part) rebuilt equal to its record in the same runs. The IR
reports (doc/ir_report.rst, doc/grade111/, doc/compact/) were written anew
from these sign-offs; the power reports and the layout pictures came out
unchanged.

The 512-column part
-------------------

The 512-column part is not released, and its first full layout is its
release, so it makes the same step between its repair and its stream
(``GDS_FROM``, build/c512/ring, 839cf16): the inner loop's TopMetal2 sides
and 90 TopVia2 arrays move 2 um toward the core, with no filler. ``make
PART=512 tm2-check`` went from the two markers above to none (452
TopMetal2 shapes). Its whole sign-off, ``make PART=512 signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` at 839cf16 (10:26 to 11:03):

.. code-block:: text

   SIGNOFF PASS sundial_chip_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   0 of 8 netlist checks failed

Setup +0.182 ns, hold +0.059 ns, port skew at ``clk`` 0.186 ns (mean
2.456 ns), 59.47 mW, IR drop 0.706% and 0.687% (VSS 0.688% before), mutants
29 of 30 and 19 of 20, coverage 99.66/99.11%: the figures of
runs/part512_3.rst but for the VSS drop. doc/part512/ir_report.rst was
written anew; the layout pictures came out unchanged.

Fresh clones
------------

Each released part's ``make signoff`` (``signoff-111``, ``signoff-compact``)
ran with ``SIGNOFF_FLAGS=--release`` and ``SIGNOFF_JOBS=10`` in a fresh
clone with an empty build folder and a home of its own, one at a time,
each building the part from synthesis through every revision:

=============  =========  ==============  ====================================================================
part           clone of   time            result
=============  =========  ==============  ====================================================================
100 MHz part   a555a13    11:35 to 12:14  every GDS from the base to revision 6 equal to its record;
                                          ``SIGNOFF PASS sundial_chip: 30 passed``, record 25 of 25;
                                          0 of 8 own checks failed, latency 9
111 MHz grade  a9afb90    12:14 to 13:10  revisions 2 to 6 equal to their records;
                                          ``SIGNOFF PASS sundial_chip_111: 30 passed``, record 25 of 25;
                                          0 of 8 failed, latency 9; pad list, ``check-parts`` equal and its
                                          fault case failing
compact part   de15ec2    13:04 to 13:37  revisions 2 to 6 equal to their records;
                                          ``SIGNOFF PASS sundial_chip_compact: 30 passed``, record 25 of 25;
                                          0 of 8 failed, latency 9; pad list unchanged
=============  =========  ==============  ====================================================================

A clone holds no copy of the locked limits, so ``lock`` is not applicable
there. Mutants gave 29 of 30 and 20 of 20 in each run. Every clone's
working tree was clean after its run.

Not run
-------

The kit's extra DRC rules (``make drc-extra``, with ``PART=111`` and
``PART=compact``) passed on every revision 6 GDS, with only the 846 markers
inside the kit's pads noted, as on revision 4:

===============  ==================  ===================================================
part             ``make drc-extra``  when
===============  ==================  ===================================================
100 MHz part     drc 3 of 3 passed   39 min, 10:01 to 10:41, beside the grade's sign-off
111 MHz grade    drc 3 of 3 passed   39 min, 10:55 to 11:34, beside the 512-column one
compact part     drc 3 of 3 passed   26 min, 10:55 to 11:21
===============  ==================  ===================================================

The stricter antenna deck was not run on revision 6
(it passed on every revision 5 GDS, and revision 6 adds no wire below
TopMetal2).
