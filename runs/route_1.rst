Routing 1: repairs on the global routes, shift hold and one pin a port
=====================================================================

The routing step (``make route``, flow/route.tcl) routes the clock tree
step's DEF globally, refuses any overflow, judges timing on the global routes
and repairs it there, then places antenna diodes and fillers (no decap cells)
and routes in detail. Signals use Metal2 to Metal5, with the cells' pins on
Metal1, and the global router keeps 35% of Metal2, 50% of Metal3 and 85% of
Metal4 and Metal5 for itself. Each run below was judged by sign-off's
``slack,electrical,clocks`` and, for the last two, by
``placement,macros,grid,routing,antenna``, each run of sign-off in a scratch
folder on a copy of the configuration that names the run's DEF.

Cause
-----

Run 1 routed straight after the clock tree. Sign-off then failed hold in
functional mode on the TAP inputs at every corner, and in shift mode at some
1,300 to 1,900 endpoints:

::

  fail hold/func/fast_1p32V_m40C: -0.15783 ns (at least 0), tdi to
       u_core.u_rx1.g_pin[19].u_bsc.capture_q$_DFFE_PP_/D
  fail hold/shift/slow_1p08V_125C: -1.8734 ns (at least 0), scan_in[3] to
       u_core.u_bank1.macro_data[0][31]$_DFFE_PP_/SCD; 1297 of 18834 endpoints miss

The TAP path had met hold with 0.1 ns to spare on the placement, but the
``tck`` tree came out 0.2 ns later once routed. The scan paths had never
been timed (cts_1).

Run 2 added a hold repair on the global routes with an incremental global
route after it, and the shift-mode hold repair of the clock tree step. Only
the event inputs then missed in shift mode, where they have no 1 ns floor:

::

  fail hold/shift/fast_1p32V_m40C: -0.15311 ns (at least 0), ev0_valid to
       u_core.u_rx0.ev_valid$_DFF_PP0_/D; 4 of 18834 endpoints miss

Run 3, on the netlist with four fitter lanes (28,597 cells), also repairs
shift-mode hold on the global routes, with a margin of 0.15 ns (673 buffers).
Its timing passed in every mode but the shift setup noted below, but the
routing check of sign-off stopped:

::

  error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm clk
  fail top_layer: 61 nets above Metal5: clk on TopMetal2 at 105.000 1557.000 um, ...

The pad ring script gave every port two pins on TopMetal2, one on the bond
pad and one on the pad's edge. Run 4 keeps one pin a port, the bond pad's
square on Metal5, which the pad meets by abutment on every metal.

Figures
-------

Slacks are sign-off's, in functional mode (bist gives the same), on
extracted wires. Overflow is counted against the real capacity of the global
router's grid. In every run a few gcell edges of Metal2 exceeded the adjusted
capacity (4 to 8 tracks) with free tracks left.

========================================  ===========  ===========  ===========
                                          run 1        run 2        run 3
========================================  ===========  ===========  ===========
netlist (cells after synthesis)           22,828       22,828       28,597
setup WNS, slow (func)                    +0.343 ns    +0.331 ns    +0.001 ns
hold WNS, all corners (func)              -0.178 ns    +0.051 ns    +0.055 ns
hold WNS, all corners (shift)             -1.873 ns    -0.153 ns    +0.015 ns
clocks (tree, slew, port skew)            pass         pass         pass
router markers after detailed route       0            0            0
antenna violations                        0            0            0
cell area                                 625,788 um2  630,774 um2  752,477 um2
detailed route, wall time, 8 threads      6 s          8 s          8 s
========================================  ===========  ===========  ===========

Open items
----------

Setup in shift mode fails by 6.6 to 7.7 ns at 40 endpoints, from the event
inputs to the boundary-scan capture flops: the shift constraints give those
inputs a 16 ns input delay on ``clk`` and bound the ``clk`` to ``tck``
crossing to 10 ns. That is a constraint to change, not a layout fault.

The tri-state pads of ``spi_miso`` and ``tdo`` fail the capacitance check:
10 pF of board load plus the pad pin's own 0.25 pF is beyond the 10 pF that
their delay tables reach.

The worst functional setup path of run 3 (+0.001 ns) is the recovery check
of the core reset into bank 3's BIST engine. Repair has strung some 40
buffers in series along that reset net, where a buffer tree would take about
1.5 ns.

The router's own extraction reads the metal of the pad pins as about 1.6 pF
on every pad net, which sign-off's extraction does not. The flow's figures
are therefore taken on the global routes, and timing on routed wires is left
to sign-off.
