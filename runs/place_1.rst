Placement 1: first placement of the synthesized netlist
=======================================================

This run sized the die and placed the netlist of the first full synthesis
(25,148 cells, 5,580 registers) through the whole flow up to detailed
placement: floorplan, scan swap, grid, timing-driven global placement, scan
stitching, repair of slew and fanout, detailed placement. The netlist came
from the synthesis script on the RTL of this landing, run with the Makefile's
command line in a scratch folder, and the layout steps ran through
``make place check-floorplan`` from flow/flow.mk.

Die and core
------------

The core is square and sized for 52% utilization over the core less the
350 x 350 um keep-out, with the scan flops counted at their final size:

=================================================  ==============
macros (8 x 685.49 x 385.37, 2 x 236.80 x 118.78,   2,240,442 um2
1 x 596.48 x 118.78)
standard cells of the synthesized netlist            470,438 um2
growth from 5,435 flops swapped to scan flops         78,890 um2
needed: 2,789,770 / 0.52 + 350^2                   5,487,442 um2
side by area                                          2342.5 um
side the macro arrangement needs                      2297.8 um
=================================================  ==============

The macro arrangement needs 336.8 um west of the bank array (the skew table
and 100 um of lane logic), the array's 1571.0 um and 390 um east of it (the
keep-out and 40 um). Area binds, so the side is 2342.5 um, rounded up to
2358.72 um because the core corner and side are kept to multiples of
30.24 um, which keeps the 0.48 um sites, the 3.78 um rows and the 0.48 and
0.42 um tracks in step. The core starts 362.88 um in from the die edge: 70 um
for the seal ring, 70 um of bond pad, 180 um of pad and 40 um for the core
ring and its joins to the pads, rounded to the same step. The die is
2 x 362.88 + 2358.72 = 3084.48 um, rounded to 3085 um. The plan's 2.36 mm core
holds. The die is 85 um wider than the plan's 3.0 mm, which had left no room
for the core ring between the pads and the core.

With the core at 2358.72 um the bank array leaves a west band of 393.9 um, an
east band of 393.9 um and 573.5 um south of the array.

Results
-------

=====================================  ==========================
setup WNS, slow corner, ideal clocks   +0.556 ns
setup TNS                              0
hold WNS (all corners, before repair)  -0.668 ns, 466 endpoints
utilization, core less keep-out        52.0%
cell area after placement              587,670 um2
global route overflow                  0
global route wire length               3,008,714 um
layout steps, wall time                13 s on 4 threads
floorplan check                        pass
=====================================  ==========================

The worst setup path is lane 0's skew read. The table sat on the west edge
level with the lane's column pads, 1.7 mm of wire from the subtractor that the
placer put near the tracker and the broadcast root:

::

  5.30    5.30 ^ u_core.u_gate0.u_skew.u_macro/A_DOUT[1] (RM_IHPSG13_1P_256x16_c2_bm_bist)
  0.87    6.17 ^ rebuffer5877/Y (sg13g2_inv_8)        four repeaters, 0.23 pF
  ...
          8.77 v u_core.u_gate0.correct_time[11]$_DFF_P_/D
          0.56   slack (MET)

Lane 1's skew read had 0.83 ns and the bank read paths about 1.5 ns. Every
hold miss is into an SRAM's data or address pins (0.41 ns hold at the fast
corner), which the repair after the clock tree covers.

Global routing, with the capacity cuts the router will use (0.65 on Metal2,
0.5 on Metal3, 0.15 above), uses 7.8% of the tracks and ends without
overflow. No soft blockages in the channel mouths are needed.

Not checked here: hold after repair, the clock tree, routing, IR drop and
equivalence of the placed netlist (see placement 2).
