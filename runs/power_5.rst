Power 5: clock gates held at the clock entry
============================================

Partial load stood at 49.2% of full-load standard-cell power on the release
1.0 layout (doc/power_report.rst), against the 45% that release 1.1 aims at.
We split the three bench windows by clock gate on that layout with
``make power-units`` on the typical hand-off SPEF, and walked the free-running
tree cell by cell.

Cause
-----

The free-running tree cost 1.548 mW in every window and its 91 flops another
0.38 to 0.53 mW, about 15% of partial-load power. flow/clock.tcl put the nine
root gates in a column at the clock entry, but the tree builder then moved
each gate next to its unit: in the routed DEF ``u_gate_bank3`` stood at
(1818, 2257) um, 1.4 mm from the pad. The free-running tree therefore
reached every unit of the die, a trunk from the pad to the middle of the core
and branches back out, with single-fanout chains of 8x buffers that pad the
free-running leaves to the 2.3 ns of the gated ones. The tree was built from
8x and 16x buffers only, so every cluster of eight leaves had an 8x buffer,
with an input of 8.6 fF against 3.7 fF for a 4x one.

Trials at the clock tree
------------------------

Each trial rebuilt the tree on the release 1.0 placement and ran
``make power-units`` on it, with placement estimates for the wires. Power
in mW at the typical corner:

=====  ==================================================  ======  =======  ======  =======
trial  change                                              idle    partial  full    partial
                                                                                     / full
=====  ==================================================  ======  =======  ======  =======
base   release 1.0 clock step                              1.600   11.410   23.778  48.0%
e2     4x buffers allowed                                  1.492   10.317   21.737  47.5%
e3     e2 and root gates held at the entry                 1.503   10.435   21.924  47.6%
e4     e3 and the March engines' and register file's       1.218   10.135   21.502  47.1%
       gates held there too
e5     e4 and the 47 inferred gates on the free-running    1.209   10.394   21.975  47.3%
       clock held there too
e6     e4 and the fitter lanes' gates held there too       1.301   10.294   21.698  47.4%
k2     e4 with a skew bound of 0.3 ns                      1.252   10.331   21.700  47.6%
=====  ==================================================  ======  =======  ======  =======

Holding the root gates alone (e3) gained nothing, because the free-running
tree still had to reach the March engines' and register file's gates all
over the die. With those at the entry too (e4) it fell from 1.03 to 0.66 mW.
The inferred gates (e5) and the fitter lanes' gates (e6) cost more at the
entry than they save: the inferred gates' branches became 47 gated trunks
where one free-running branch had served them, and the fitter lanes' branches
from the entry were the longest of the tree, so every other leaf was padded
to match. A looser skew bound (k2) made the tree larger, not smaller.

The change
----------

flow/clock.tcl now holds the 9 root gates and the 10 gates of their own on
the free-running clock (7 March engines and the register file's settings,
host-side and counter gates) in two columns at the clock entry, with
placement status FIRM and dont_touch through the tree and every repair. The
tree may use 4x buffers. The status registers' buffer is hung on the net
three levels above them with the later clock where two nets qualify, and the
step fails if their clock is later than 2.35 ns, later than the capture
flops' or more than 0.45 ns before it. A copy of the step that taps seven
levels up failed as it should::

  CLOCK status registers at 1.420 ns, capture flops at 2.420 ns, slow corner
  FLOW-ERROR: status clock at 1.420 ns against the capture flops' 2.420 ns

The first routed layout met hold at +0.044 ns at the fast corner in every
mode, under the 0.05 ns that release 1.1 keeps. The ECO step now counts
hold under 0.06 ns as failing and puts a delay cell before each such end
whose setup slack exceeds 1 ns. A repair with a 0.08 ns margin had padded
1,344 ends instead. Here one delay cell took hold to +0.074 ns::

  ECO before func fast: setup 3.966 ns (0 failing), hold 0.044 ns (1 under target), slew 0, cap 0, fanout 0
  ECO after func fast: setup 3.966 ns (0 failing), hold 0.075 ns (0 under target), slew 0, cap 0, fanout 0
  ECO after func slow: setup 0.228 ns (0 failing), hold 0.259 ns (0 under target), slew 0, cap 0, fanout 0

Results
-------

``make gds views power-units`` at commit 15ec62c with the ECO change, typical
hand-off SPEF. Release 1.0 is the layout of d46b8a0. Power in mW:

==========================  ======  ======  ======  ======  ======  ======
unit                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          1.0     after   1.0     after   1.0     after
==========================  ======  ======  ======  ======  ======  ======
receivers                   0.179   0.180   0.293   0.295   0.425   0.429
gate units                  0.004   0.004   0.849   0.847   1.442   1.428
tracker                     0.000   0.000   0.005   0.005   0.011   0.011
crossbar                    0.068   0.068   0.227   0.225   0.453   0.449
banks 0 and 1               0.005   0.005   1.683   1.663   2.338   2.310
banks 2 and 3 (masked)      0.004   0.004   0.004   0.004   2.343   2.318
fitter                      0.009   0.009   3.144   3.111   7.449   7.347
spectrum store              0.023   0.023   0.023   0.023   0.024   0.024
register file               0.141   0.140   0.256   0.251   0.273   0.268
SPI, TAP, BIST, status      0.067   0.067   0.069   0.069   0.072   0.072
clock and reset             0.040   0.040   0.071   0.062   0.073   0.070
clock tree, free-running    1.548   0.957   1.548   0.957   1.548   0.957
clock tree, gated           0.022   0.014   3.581   2.988   7.319   5.904
hold buffers                0.000   0.001   0.158   0.177   0.314   0.356
repair buffers              0.004   0.004   0.644   0.621   1.435   1.358
not assigned                0.001   0.001   0.049   0.049   0.122   0.124
**total**                   2.114   1.515   12.604  11.348  25.641  23.423
idle or partial / full      8.2%    6.5%    49.2%   48.4%
==========================  ======  ======  ======  ======  ======  ======

Full load fell by 2.2 mW and partial load by 1.3 mW. The saving at full load
is mostly in the gated tree (4x leaves), which costs partial load only half
as much, so the ratio gained 0.8 points where the partial saving alone would
give 4.9. Routed setup is +0.228 ns at the slow corner (func, bist) and
+1.858 ns in shift.

Not checked here
----------------

Sign-off was not run on this layout. Its activity is the same bench's, from
the new netlist.
