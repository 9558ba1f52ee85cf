Clock tree 1: root gates at the clock entry, a tree of large buffers
====================================================================

The clock tree step (``make cts``, flow/clock.tcl) starts from the placement
of run place_6 (22,828 cells). The placer had pulled the nine root clock
gates towards their units, up to 1.5 mm from the ``clk`` pad, so the step
first puts them back into a column just inside the core, level with the pad.
The tree is then built with clusters of 8 (the kit's fanout limit) and a skew
bound of 0.15 ns, the constraints are read again on the propagated clocks,
and setup and hold are repaired at both corners.

Cause
-----

The first tree (run 1) let the builder choose its own cells. It padded short
branches with chains of ``buf_1`` and ``buf_2``, and reached 18 levels and
2,482 cells for 5,578 sinks:

::

  [INFO CTS-0018]     Created 2482 clock buffers.
  [INFO CTS-0017]     Max level of the clock tree: 18.
  [INFO CTS-0901]  Latency 2448.4 - 2553.6 ps, skew 105.2 ps

The status outputs bind the insertion delay (doc/plan.rst, I/O budgets). On
the placement estimate ``status[1]`` missed by 0.87 ns before repair, and
repair brought it to +0.03 ns only by resizing the output mux and its
buffers.

Fix
---

Run 2 builds the tree from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, with
no inverters. A larger skew bound (0.3 ns) and leaving the gates where the
placer had put them were judged at the same step and made the tree later
(2.63 to 2.87 ns and 2.50 to 2.62 ns), so neither was kept.

=========================================  ============  ============
                                           run 1         run 2
=========================================  ============  ============
clock cells (clk tree)                     2,482         1,395
levels                                     18            13
insertion delay, builder's estimate        2.45-2.55 ns  2.32-2.45 ns
setup WNS after repair, slow, placement    +0.044 ns     +0.242 ns
hold WNS after repair, fast (margin 0.1)   +0.100 ns     +0.100 ns
cell area                                  621,599 um2   625,739 um2
=========================================  ============  ============

Scan paths
----------

Sign-off of the first routed layout (route_1) failed hold in shift mode at
1,297 to 1,871 endpoints, worst -1.87 ns at the slow corner from
``scan_in[3]`` to a chain head. In functional mode ``scan_en`` and the scan
inputs are held by case analysis, so the step never saw those paths.
``scan_en`` and ``scan_in`` change as early as 0 ns after ``clk`` at its pin,
and the registers see the clock about 2.5 ns later. The step now reads the
shift constraints as a mode of their own after the functional repairs and
repairs hold once more (171 buffers on that netlist, most of the delay at the
root of the ``scan_en`` tree and at the chain heads).

On the netlist with four fitter lanes (28,597 cells), the same step gives
1,722 clock cells in 13 levels, insertion delay 2.58 to 2.73 ns by the
builder's estimate, and setup WNS -0.107 ns on the placement estimate, which
the repairs at global route recover (route_1).

The clock report (``make clock-report``) reads the DEF afresh in the open
timer at each corner. It was seen to fail on tests/cases/clock_unbuilt.def,
a clock port that drives three registers with no tree
(``make check-clock-report-faults``).

Not checked at this step: extracted timing, which follows in route_1.
