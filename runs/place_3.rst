Placement 3: setup repair after placement
=========================================

Cause
-----

The RTL that landed after placement 2 synthesized to 22,472 cells, and its
first placement (run 3, through ``make place`` in the project) missed setup by
0.41 ns at the slow corner with ideal clocks. Every failing path ran through
the register file's read multiplexer, from the word address to the response
register, where the timing-driven placer had left small gates driving long
wires across the 1 mm that the register file spans:

::

  0.54    2.06 v _20835_/Y (sg13g2_a21oi_1)          0.06 pF
  1.61    6.92 ^ _31335_/Y (sg13g2_nor2b_1)          0.14 pF, 1.84 ns slew
  1.15    8.85 v _31339_/Y (sg13g2_a22oi_1)          0.13 pF, 1.27 ns slew
          9.78 ^ u_core.u_regs.response_data[5]$_DFFE_PP0P_/D
         -0.41   slack (VIOLATED)

These slews stay under the library's limit, so the repair of slew,
capacitance and fanout left them alone. Global routing also ended with 9
tracks of overflow on 9 gcell edges, at the west end of the spectrum store and
in the spine beside the lower bank macros, where the fitter's lane logic sat.

Fix
---

Setup repair now follows the repair of slew, capacitance and fanout, before
detailed placement (run 4, same netlist). It sized the read path's gates and
left the cell area 0.4% smaller, as it also took out buffers that did not pay.

We also tried a partial blockage that let cells fill only half of the spine,
to leave the spine's vertical tracks to the broadcast and the fitter's read
data (run 5, same netlist). The placer then pushed the fitter's logic into the
bank channels, where global routing overflowed by 17 tracks, and setup missed
by 1.33 ns. That change was dropped.

=======================================  ===========  ===========  ==========
                                         run 3        run 4        run 5
=======================================  ===========  ===========  ==========
flow                                     as in 2      setup        4 and half
                                                      repair       the spine
setup WNS, slow corner, ideal clocks     -0.413 ns    +1.272 ns    -1.327 ns
setup TNS                                -0.785 ns    0            -24.7 ns
hold WNS (before repair)                 -0.677 ns    -0.680 ns    -0.540 ns
cell area                                569,195 um2  566,684 um2  570,338 um2
utilization, core less keep-out          51.6%        51.6%        51.7%
global route overflow (tracks)           9            4            17
=======================================  ===========  ===========  ==========

The remaining overflow is one track on each of a few gcell edges along the
west end of the spectrum store, where its blockage of Metal2 to Metal4 cuts
the vertical capacity of the gcell column it starts in. No soft blockage is
used.

The RTL then changed again (22,828 cells, 5,538 scan flops). Run 6 placed it
through ``make place check-floorplan`` with the flow of run 4:

=======================================  =============
setup WNS, slow corner, ideal clocks     +1.527 ns
setup TNS                                0
hold WNS (before repair)                 -0.560 ns
cell area                                579,810 um2
utilization, core less keep-out          51.8%
global route overflow                    2 tracks on 2 gcell edges
global route wire length                 2,901,204 um
layout steps, wall time                  19 s on 4 threads
floorplan check                          pass
=======================================  =============

Setup repair rebuffers some chain links with pairs of inverters, so the
floorplan check now follows inverters as well as buffers along a chain and
counts the inverting links (none in run 6).

Run 6's placed netlist, with the repairs, the scan flops, the stitched chains
and the clock gates' test enables on ``test_mode``, is equivalent to the RTL
by the equivalence job of the Makefile (``scan_en`` and ``test_mode`` held at
0), run on a copy outside the build folder.

Not checked here: hold after repair, the clock tree and routing.
