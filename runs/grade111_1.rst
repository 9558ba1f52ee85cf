The 111 MHz grade: first layouts and sign-off
==============================================

The grade is revision 2's RTL built whole for a 9.0 ns core clock on the
100 MHz part's die, pads and pin shapes (doc/plan.rst, The 111 MHz grade).
It was synthesized against constraints/grade111/func.sdc, laid out by the
100 MHz flow with the grade's settings and signed off as
``sundial_chip_111``. Three layouts were made:

=====  ==========================================  ============================
run    settings                                    result
=====  ==========================================  ============================
1      core side held, tree margin 0.6 ns          ``SIGNOFF PASS``, setup
                                                   +0.270 ns, hold +0.064 ns;
                                                   spare report failed: a cell
                                                   1,270 um from a group
2      as 1, with a group on the east pads placed  stopped in the tree step:
       with the units' groups                      status registers at
                                                   2.397 ns, over 2.35 ns
3      as 1, with the east pads' group placed      ``SIGNOFF PASS``, setup
       after the tree                              +0.274 ns, hold +0.067 ns;
                                                   spare report passes
=====  ==========================================  ============================

Run 3 is the grade. Its figures below come from ``make GRADE=111
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record signoff`` in the working tree at
b800a86, with the rows of ``sundial_chip_111`` in runs/signoff.csv.

Timing classes
--------------

The closure plan named six classes from release 1.2's sign-off. After the
review (doc/design_review.rst, R42 to R58) the tree step repairs setup to
0.6 ns for the grade, which sizes the enables and the read mux while the
placement can still move. No class needed useful skew, an early clock tap or
the removal of buffer chains. From ``make GRADE=111 path-classes`` on the
sign-off's slow parasitics:

=============================  ================  ================  ===========
class                          1.2, 10 ns        grade, 9 ns       change
=============================  ================  ================  ===========
clock-gate enables             +0.600            +0.772            +0.172
``response_data``              +0.333            +0.601            +0.268
``correct_time`` to            +0.406            +0.607            +0.201
``out_bin``
skew table read                +1.030            +0.386            -0.644
bank read into BIST compare    +1.366            +0.274            -1.092
status outputs                 +0.316            +0.500            +0.184
event inputs                   not read          +1.518
register to register           +0.333            +0.274
fmax, register to register     103.4 MHz         114.6 MHz
=============================  ================  ================  ===========

The two macro reads lost about the period's 1 ns, as they must, since the
macros' clock-to-output binds them. The grade's worst path is a bank's read
into its March compare::

  Startpoint: u_core.u_bank1.u_buf1.u_macro  (B_DOUT[0])
  Endpoint:   u_core.u_bank1.u_bist.check_data[32]$_DFFE_PP_/D
  slack (MET) 0.274

Sign-off
--------

::

  PASS  slack        60 of 60 items passed
  PASS  clocks       30 of 30 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          27 of 27 items passed
  SIGNOFF PASS sundial_chip_111: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  =====================  ==================
figure                          limit or goal          grade
==============================  =====================  ==================
setup, slow, func and bist      at least +0.10 ns      +0.274 ns
setup, slow, shift              met                    +1.458 ns
hold, fast, func/shift/bist     at least +0.05 ns      +0.067 ns
insertion delay, slow, mean     reported               2.240 ns (route)
port skew                       within 0.5 ns          0.435 ns
full-load power                 reported               92.36 mW
standard cells at full load     reported               25.84 mW
idle / full                     at most 15%            6.1%
partial / full                  at most 50%            47.5%
IR drop VDD, VSS                at most 1.6%           0.971%, 0.927%
flops behind a clock gate       at least 90%           97.4%
utilization entering placement  against 52%            51.7%
cells after synthesis           about 31,000           28,888
coverage, lines and branches    as the 100 MHz part    99.65%, 98.55%
mutants                         as the 100 MHz part    96.7%, 100%
latency                         9 cycles               9
throughput, frame               2,000 and 1,007, ...   2,000 and 1,007,
                                                       1,042 cycles
==============================  =====================  ==================

The own checks on the grade's final netlist (``make GRADE=111 checks``)
gave 0 of 8 failed: X check, four chains of 1,603 to 1,604 flops, boundary
scan and memory BIST, power ratios and macro enables. ``make check-parts``
found the pad lists equal (127 lines) and the 65 LEF pins and outline of
the two parts equal, and ``make check-parts-fault`` failed on status[3]
moved one pad up. The spare report gives 30 groups, 570 spares and 180
tie-offs (1.94% of the cells), largest distance 840 um and 95th percentile
332 um.

Extra rule decks
----------------

Run once on each release layout, outside the sign-off run:

=========================  ============================  ============================
run                        revision 2 (GDS f002e2f1...)  grade (GDS 9146f23c...)
=========================  ============================  ============================
``make drc-extra``         ``PASS drc 3 of 3``, 2,750 s  ``PASS drc 3 of 3``, 2,674 s
``make antenna-strict``    no marker in 31 rules         no marker in 31 rules
=========================  ============================  ============================

Both DRC runs leave the kit's black boxes (SRAMs, pads, bond pads, fillers)
unchecked inside and do not count the 846 markers where a bond pad meets
its I/O cell, as sign-off's notes say.

What failed or was not met
--------------------------

* ``make GRADE=111 check-views`` passes at the typical and fast corners and
  fails at the slow one on a single pin: ``spi_mosi`` hold reads +1.376 ns
  through the timing model against +1.964 ns at sign-off, 0.587 ns
  pessimistic, over the check's 0.5 ns. The model is on the safe side.
  The cause was not looked into.
* Branch coverage is 98.55% against the 100 MHz part's 98.73%, with the same
  RTL and bench. The bench's SPI and TCK clocks keep their periods while
  ``clk`` runs at 9.0 ns, so the crossings meet other phases, which is the
  likely cause. Which branches went unvisited was not looked into.
* Synthesis at 9.0 ns gave nearly the 10 ns netlist, so the period's effect
  on mapping is small; the layout's repairs close the grade.

Fresh clone of the release
--------------------------

In a fresh clone of 626350b with an empty build folder, on 8 jobs:

===============================================  ================================  ========
run                                              result                            minutes
===============================================  ================================  ========
``make signoff`` (the 100 MHz part)              base GDS 40ab97e5... equal to     42
                                                 its record, revision 2 GDS
                                                 f002e2f1..., ``SIGNOFF PASS``
                                                 (30 passed, record 25 of 25),
                                                 own checks 0 of 8 failed,
                                                 latency 9
``make signoff-111``                             grade GDS 9146f23c..., the same   34
                                                 as the working tree's,
                                                 ``SIGNOFF PASS`` (29 passed,
                                                 record 25 of 25), own checks 0
                                                 of 8 failed, latency 9, pad
                                                 lists and LEF pins equal, the
                                                 moved pin caught
``signoff run signoff/sundial_chip_111.toml``    ``SIGNOFF PASS`` (29 passed,      32
``--release``                                    record 25 of 25)
===============================================  ================================  ========

``lock`` reads N/A in the clone, which has no copy of the locked files
beside it. In the working tree ``signoff run ... --only lock`` passes 3 of 3
for both configurations.

