Placement 2: lane 0's skew table moved to the timestamp pads
============================================================

Cause
-----

In placement 1 the worst path was lane 0's skew read: 5.30 ns from the
macro's clock to its data, then 0.87 ns of wire and repeaters before the
13-bit subtraction. The table sat on the west edge level with the lane's
column pads (y = 1920 um), while the placer gathered the gate unit's logic
near the tracker and the broadcast root at the southwest corner of the array
(the failing register at x = 893, y = 711 um). The read data meets the
timestamp in the subtractor, and lane 0's timestamp pads are the southern half
of the west side, the half nearer the root.

Fix
---

Each skew table now sits beside the group of its lane's pads that is nearer
the broadcast root: lane 0's beside the timestamp pads (the table now spans
y = 949 to 1068 um), lane 1's beside its column pads as before, since those
are the western half of the south side. Nothing else changed.

=======================================  =============  =============
                                         placement 1    placement 2
=======================================  =============  =============
setup WNS, slow corner, ideal clocks     +0.556 ns      +0.574 ns
lane 0 skew read, wire and repeaters     0.87 ns        0.57 ns
lane 0 skew read slack                   0.556 ns       0.574 ns
lane 1 skew read slack                   0.826 ns       1.132 ns
setup TNS                                0              0
hold WNS (before repair)                 -0.668 ns      -0.671 ns
utilization, core less keep-out          52.0%          52.0%
global route wire length                 3,008,714 um   2,983,327 um
global route overflow                    0              0
=======================================  =============  =============

The wire part of lane 0's read fell by 0.3 ns, but the timing-driven placer
then sized the subtractor's cells for less slack, so the path's slack moved
by only 18 ps. Lane 1 gained 0.3 ns with no change of its own, which is the
placer's variation between nearby floorplans. With every path above +0.5 ns
at placement, the remaining margin is left to repair after the clock tree
rather than to further macro moves, whose gains at this stage are no larger
than that variation.

::

  5.32    5.32 ^ u_core.u_gate0.u_skew.u_macro/A_DOUT[2] (RM_IHPSG13_1P_256x16_c2_bm_bist)
  0.57    5.89 ^ rebuffer6002/X (sg13g2_buf_8)
  ...
          0.57   slack (MET)

The tightest global routing area is now the mouth of bank 0's channel on the
spine (101% of what detailed routing can fill, in one gcell), and 0.0% of the
die is above 100%.

The placer follows the plan's bands for the lanes, the banks, the crossbar
(in the spine) and the fitter, but not for the host side. The register file
(2,137 cells, the largest unit) sits south of the array between the lanes,
beside the gate units and the fitter that read its frame settings every
cycle, and the SPI target, TAP and BIST controller sit next to it and to the
boundary cells. Only the status unit stays at its pads on the east edge, and
the east band is nearly empty. The host's port paths keep enough slack from
there (``spi_miso`` 1.84 ns, on the combinational path from ``spi_cs_n`` to
the pad's enable, ``tdo`` 5.8 ns, the inputs 17 ns or more), whereas fencing
the register file into the east band would stretch the frame settings'
single-cycle paths to the comparators across the die. No region is used.

Scan: 5,435 flops on four chains of 1,358 and 1,359 flops, stitched in a
serpentine of 60 um strips, and 711 clock gates that synthesis inferred have
their test enable on ``test_mode``.

An early estimate of static drop on the placed grid, with every input
toggling at 10% and the clock at its period (46 mW with the pads, of which
32 mW in the core) and the five pads of each rail as sources, gave 0.3 to
0.6% across the core and 1.6% (VDD) and 1.7% (VSS) at one spot of 150 x 40 um
below the spectrum store. There the estimate gives the gate units' output
registers 80 to 90 uW each, some 45 times the mean of 1.8 uW over all 5,435
scan flops, so we take the spot for an effect of the guessed activity rather
than of the grid. The drop
that counts is sign-off's, at the full-load workload's power after the clock
tree.

Not checked here: hold after repair, the clock tree and routing. Equivalence
of the placed netlist with the RTL was run with the job that the Makefile
wrote then and failed at ``status[0]``, because ``test_mode`` = 0 on the port
did not pass through the input pad. Equivalence 1 (runs/equiv_1.rst) gives the
check its own pad models for that reason.
