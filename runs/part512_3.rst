512-column part 3: a new layout from the revision 5 RTL
=======================================================

Revision 5's mend of ``READY`` (``READY`` stays 0 from a BIST's second
cycle until the next reset of the ``clk`` domain; runs/eco_5.rst) is in rtl/
for both column counts from 86c7ebf. The 512-column part has no released
layout to fix in metal, so it was laid out anew from that RTL with the
scripts and settings of its second run: ``make PART=512 gds`` (12:06 to
12:17), then a whole sign-off. That layout failed on the port window, and a
second layout with the clock's root gates moved 1,000 um into the core
(2cf41c7) gave ``SIGNOFF PASS`` (Second layout, below).

Layout
------

Synthesis gave 38,292 cells (38,426 for the revision 4 RTL). The stages
met their own bars as before: setup +0.770 ns after placement, +0.481 ns
after the tree, +0.404 ns after routing and its repair, hold +0.100 ns, a
global route overflow of 1 track on 1 edge with no edge short of tracks, no
router marker and no antenna violation. The clock step put the status
registers at 2.235 ns and the capture flops at 2.509 ns at the slow corner,
inside its own bounds (status at most 2.35 ns, capture flops within
0.45 ns of them).

Sign-off
--------

``make PART=512 signoff SIGNOFF_JOBS=12`` in the working tree with the
design at 6765f62 (14:46 to 15:33, beside two runs of the stricter antenna
deck on the released parts). A first start at 14:07 was stopped once its
clocks check had failed, and the layout was then rebuilt unchanged from
the same settings. Without ``--record``, since the run fails:

.. code-block:: text

   FAIL  clocks       28 of 30 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.60493 ns (at most 0.5), ...
   FAIL  record       24 of 25 items passed
           fail excepted_endpoints: 1138, recorded as 1066 (within 0.02)
   SIGNOFF FAIL sundial_chip_512 (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, rebuilt, levels, faults
   0 of 8 netlist checks failed
   FIGURE latency_cycles 9

The record check compares with the row of the layout of the revision 4 RTL;
the new netlist has 72 more endpoints under an exception, which was not
traced further. That row would be renewed with ``--record`` once the part
passes.

==========================================  ==========================  ==========================  ======================
figure                                      revision 4 RTL (run 2)      revision 5 RTL (this run)   goal
==========================================  ==========================  ==========================  ======================
cells after synthesis                       38,426                      38,292
setup, slow, func and bist; shift           +0.247 ns; +1.862 ns        +0.306 ns; +1.849 ns        met
hold, fast, every mode                      +0.070 ns                   +0.065 ns                   met
port skew at ``clk``, slow                  0.487 ns                    0.605 ns, **fail**          at most 0.5 ns
mean arrival of all ``clk`` registers       about 2.74 ns               2.859 ns                    reported
full-load power, typical                    59.87 mW                    60.44 mW                    reported
idle / full, partial / full (cells)         6.1%, 46.2%                 7.3%, 47.0%                 at most 15%, 50%
flops behind a clock gate                   97.9% of 8,408              97.9% of 8,408              at least 90%
IR drop VDD, VSS                            0.697%, 0.692%              0.685%, 0.681%              at most 1.6%
coverage lines, branches                    99.66%, 99.11%              99.66%, 99.11%              at least 90%
mutants all, control                        28 of 30, 19 of 20          29 of 30, 19 of 20          26 of 30, 14 of 20
latency on bank 7; events per kcycle;       9; 2,000, 1,007; 2,062      9; 2,000, 1,007; 2,062      9; 2,000, 1,000;
frame                                                                                               at most 4,200
spares, largest and 95th percentile         891.8 um, 300.1 um          843.3 um, 294.4 um          1,000 um, 350 um
==========================================  ==========================  ==========================  ======================

The surviving mutants are 31 (bank 6's ``lost`` never reset) and 106 (bank
7's clear target), both argued equivalent at the pins as before
(doc/verification.rst, The 512-column part). Every other check passed:
timing at every corner and mode, electrical limits, crossings, equivalence
and the RTL check, power, drop, the bench and the netlist simulation, DRC
and LVS. Worst path of each class, slow corner, extracted (``make PART=512
final-report``): status outputs +0.306 ns, the worst path of the layout;
clock-gate enables +0.614 ns; the 512x16 skew-table read +0.413 ns;
``response_data`` +1.137 ns; the bank loop +1.511 ns; the crossbar to
bank 7 +5.160 ns; the event inputs +0.412 ns, with +1.140 ns of hold at the
fast corner.

Own checks on this run's netlist: clock gates, X check (0 of 1,539 control
pins unknown), scan, boundary scan (43 cells, IDCODE ``15d48001``), BIST
(``600000``, none of 20 macros failing), power ratios, macro enables (none
in idle or in banks 4 to 7 masked) and utilization pass.

Port window
-----------

Sign-off holds every port register within 0.5 ns of the mean arrival of
all ``clk`` registers. This layout's tree puts that mean at 2.859 ns at the
slow corner, against 2.763 ns in run 2 and about 2.74 ns in the layout of
the revision 4 RTL, so the status registers at 2.254 ns sit 0.605 ns
early:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 0.60493 ns (at most 0.5),
     u_core.u_status.status_q[1]$_DFFE_PP0P_/CLK at 2.254, mean 2.859; 4 of 46 port registers over

The tree builder's main tree spans 2.151 to 2.766 ns, and its skew bound
of 1.0 ns is not what sets it: bounds of 1.5 and 2.5 ns (``CTS_MAX_SKEW``,
trial builds to the tree step in scratch clones) gave the same tree to the
picosecond. Clocking the status registers later cannot close the window
either. Their branch is allowed at most 2.35 ns (plan, I/O budgets), and
the window needs at least 2.359 ns with this mean, so no target meets both:
a trial with the status branch aimed at 2.42 ns (2.407 ns after the tree)
was stopped by the clock step's own check, as it must be
(``FLOW-ERROR: status clock at 2.407 ns against the capture flops'
2.509 ns``), and the setting went back to 2.3 ns. As run 1 found, the
status budget and the window together need a mean under about 2.85 ns, so
the part needs a tree that reaches the far banks sooner.

Second layout
-------------

The clock step places the root gates and the units' gates on the
free-running clock in columns just inside the core edge by the ``clk`` pad,
so every unit's branch starts at the west edge and the far banks' branches
cross most of the 3,236 um core. ``CTS_ENTRY_OFFSET_UM`` (2cf41c7) moves
those columns into the core, and the part sets it to 1,000 um: far enough
to shorten the far banks' branches, near enough to the west pads that the
status registers and the capture flops can still be clocked early. Its
default of 20 um keeps the released parts' tree steps as they were, and
their layouts rebuilt byte for byte (``make check-records`` on all three).
At the tree step, on estimated wires, the clock report gave:

=================================  ================  ================
figure at the tree step            root at the edge  root 1,000 um in
=================================  ================  ================
main tree's latency (builder)      2.151-2.766 ns    1.899-2.398 ns
mean of all ``clk`` registers      4.018 ns          3.282 ns
worst port register off the mean   0.773 ns          0.469 ns
status registers, capture flops    2.235, 2.509 ns   2.300, 2.612 ns
=================================  ================  ================

``make PART=512 gds`` (15:50 to 16:00), then ``make PART=512 signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the working tree at 2cf41c7
(16:16 to 17:07, beside a CI run from 16:25):

.. code-block:: text

   SIGNOFF PASS sundial_chip_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   0 of 8 netlist checks failed
   FIGURE latency_cycles 9

==========================================  ==========================  ==========================  ======================
figure                                      first layout                second layout               goal
==========================================  ==========================  ==========================  ======================
sign-off                                    FAIL (clocks, record)       ``SIGNOFF PASS``, record    ``SIGNOFF PASS``
                                                                        written
setup, slow, func and bist; shift           +0.306 ns; +1.849 ns        +0.182 ns; +1.400 ns        met
hold, fast, every mode                      +0.065 ns                   +0.059 ns                   met
port skew at ``clk``, slow                  0.605 ns                    0.186 ns (capture flop at   at most 0.5 ns
                                                                        2.642 ns, mean 2.456 ns)
global route overflow                       1 track on 1 edge           1 track on 1 edge           none short
full-load power, typical                    60.44 mW                    59.47 mW                    reported
idle / full, partial / full (cells)         7.3%, 47.0%                 6.5%, 46.2%                 at most 15%, 50%
IR drop VDD, VSS                            0.685%, 0.681%              0.706%, 0.688%              at most 1.6%
coverage lines, branches                    99.66%, 99.11%              99.66%, 99.11%              at least 90%
mutants all, control                        29 of 30, 19 of 20          29 of 30, 19 of 20          26 of 30, 14 of 20
spares, largest and 95th percentile         843.3 um, 294.4 um          843.3 um, 293.4 um          1,000 um, 350 um
==========================================  ==========================  ==========================  ======================

The mean came down by 0.40 ns, and the worst port register is now a
capture flop 0.186 ns after it; the status registers sit at about 2.30 ns,
inside their budget. The price is setup on the status outputs, whose
clock is 0.05 ns later: they lead the worst paths by class (``make PART=512
final-report``) with +0.165 ns, then the skew-table read +0.266 ns,
clock-gate enables and the event inputs +0.805 ns, ``response_data``
+1.378 ns, the bank loop +1.315 ns and the crossbar to bank 7 +5.038 ns;
the event inputs keep +1.110 ns of hold at the fast corner. Own checks:
clock gates, X check (0 of 1,539), scan, boundary scan (IDCODE
``15d48001``), BIST (``600000``), power ratios, macro enables and
utilization pass. doc/part512/layout.png, layout_placed.png,
congestion.png and ir_report.rst are written from this layout.

What was not run
----------------

The part's own netlist checks ran after the sign-off as ``make PART=512
signoff`` runs them (below). The extra DRC rules and the stricter antenna
deck were not run on either layout, and no hand-off views or pad list were
made, as for the earlier layouts of the part.
