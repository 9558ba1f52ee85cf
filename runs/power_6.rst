Power 6: stage gates in the gate units
======================================

With the clock gates held at the clock entry (runs/power_5.rst), partial
load stood at 48.4% of full-load standard-cell power. Each gate unit's root
gate still passed 96% (lane 0) and 93% (lane 1) of the edges at partial load,
where events come at half rate: with an event every other cycle, one of the
lookup, correction and bin stages loads on nearly every edge, while each
stage's own registers load on about half of them. The stage registers sat
behind 13 inferred gates per lane, under the root gate, so their gates'
clock pins and the branch above them ran at the root gate's rate. The lane
root gates' groups cost 0.208 and 0.189 mW at partial load.

The change
----------

Commit fee8c7d gives the data registers of each stage a gate of their own on
the free-running clock (``u_lookup_gate``, ``u_correct_gate``, ``u_out_gate``,
``u_table_read_gate``), opened by the stage's load (``event_read``,
``lookup_valid``, ``correct_valid``, ``table_pending``). Every register loads
on the same edges as before. The lane clock keeps the six valid flops, the
centroid copy and the skew macro. The assertion
``stage_load_requests_lane_clock`` checks that every stage load also
requests the lane clock. Review rows R18 and R19 found that the stage
registers were already behind inferred gates, so only the branch above them
could be saved, and that the new gates' clock pins toggle in idle.

Checks on the new RTL: the bench passed 16 of 16 runs, coverage and mutants
passed (``make ci-bench``), and equivalence of the synthesized netlist with
the RTL ended in exit 0.

Results
-------

At the clock tree, with placement estimates, partial load fell from 47.2%
to 46.6% (10.144 to 10.042 mW at partial load, 21.496 to 21.544 mW at full
load). Routed, with the typical hand-off SPEF (``make gds views
power-units`` at commit 330dbc6), the gain was smaller:

===================================  ========  ========
figure                               before    after
===================================  ========  ========
lane root gates' groups, partial     0.208,    0.113,
                                     0.189 mW  0.118 mW
stage gates' groups, partial         --        0.089 to
                                               0.128 mW
                                               each
free-running tree                    0.957 mW  1.222 mW
idle, standard cells                 1.515 mW  1.796 mW
partial load, standard cells         11.348    11.324
full load, standard cells            23.423    23.536
idle / full                          6.5%      7.6%
partial / full                       48.4%     48.1%
routed setup, slow (func, bist)      +0.228    +0.399
hold, fast, every mode               +0.074    +0.067
===================================  ========  ========

Standard-cell power by unit, in mW:

==========================  ======  ======  ======  ======  ======  ======
unit                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======
receivers                   0.180   0.179   0.295   0.280   0.429   0.401
gate units                  0.004   0.016   0.847   0.804   1.428   1.446
crossbar                    0.068   0.069   0.225   0.220   0.449   0.448
banks 0 and 1               0.005   0.004   1.663   1.685   2.310   2.348
banks 2 and 3 (masked)      0.004   0.004   0.004   0.004   2.318   2.330
fitter                      0.009   0.011   3.111   3.088   7.347   7.350
register file               0.140   0.141   0.251   0.261   0.268   0.282
other units                 0.131   0.135   0.208   0.229   0.301   0.313
clock tree, free-running    0.957   1.222   0.957   1.222   0.957   1.222
clock tree, gated           0.014   0.014   2.988   2.817   5.904   5.802
hold and repair buffers     0.005   0.003   0.798   0.713   1.714   1.595
**total**                   1.515   1.796   11.348  11.324  23.423  23.536
==========================  ======  ======  ======  ======  ======  ======

"Other units" are the tracker, spectrum store, SPI target, TAP, BIST
control, clock and reset, status and the unassigned cells.

The lane root gates' groups halved, but the free-running tree grew by
0.27 mW, more than the 0.09 mW of the placement estimates. The eight stage
gates sit by their units on the free-running clock, and the new placement
moved other free-running leaves too: by share of sinks the crossbar's part
of the tree rose from 0.24 to 0.33 mW. So the change gained 0.3 points at
partial load and cost 1.1 points at idle, within its limit.

A trial on this placement left the register file's three gates by their
registers instead of at the clock entry, since the free-running tree reaches
the register file anyway. The clock step stopped on it, because the tree
came out deeper and the status registers later than their budget::

  CLOCK status registers at 2.358 ns, capture flops at 2.654 ns, slow corner
  FLOW-ERROR: status clock at 2.358 ns against the capture flops' 2.654 ns

Not checked here
----------------

Sign-off was not run on this layout.
