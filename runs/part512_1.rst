512-column part 1: the first full layout and its first sign-off
===============================================================

The 512-column part was taken from its placement (flow/floorplan_512.tcl,
51.7% after placement) through the spares, the tree, routing and the ECO step
to a sealed and filled GDS in ``build/c512`` (``make PART=512 gds``), and
signed off with ``make PART=512 signoff`` (``SIGNOFF_JOBS=5``). Layout steps
used 8 threads. Run 1 is the first GDS, signed off whole. Run 2 changed the
tree's skew bound, which run 1's sign-off showed to be the cause of its one
timing failure, and was signed off for slack, clocks and electrical only.

======  ==================================  ===========  ============  =============  ==============================
run     change                              stage        setup, slow   hold, fast     result
======  ==================================  ===========  ============  =============  ==============================
1       status registers and capture        sign-off     +0.475 ns     +0.069 ns      ``SIGNOFF FAIL``: clocks (port
        flops on branches of their own,                                               skew 1.258 ns over 0.5 ns) and
        aimed at 2.1 and 2.3 ns                                                       record; every other group
                                                                                      passes
2       1, tree skew bound 1.0 ns,          sign-off     +0.275 ns     +0.062 ns      slack, clocks and electrical
        branches aimed at 2.3 and 2.55 ns   (three                                    pass, port skew 0.476 ns
                                            groups)
======  ==================================  ===========  ============  =============  ==============================

Run times: spares 2 s, tree 41 s, global and detailed routing 22 s, ECO 13 to
27 s, stream, seal ring and fill 11 min, the whole sign-off 80 min (mutants,
gate simulation and DRC about 75 min each in parallel), slack, clocks and
electrical 6 min.

Clock tree and the port registers
---------------------------------

The tree step found 13 root gates and 14 unit gates at 512 columns (9 and 10
at 256). It now counts the banks by their macros and expects a root gate and
a BIST gate for each, so the four upper banks' gates in ``g_upper`` are held
at the clock entry with the others.

With the released skew bound of 0.15 ns the tree padded every leaf to the far
banks, and the status registers four levels up still came out at 2.915 ns,
over their 2.35 ns budget. Run 1 gave the status registers and the 42 capture
flops branches of their own (``CTS_PORT_TARGETS``), which brought them to
2.107 and 2.296 ns, but sign-off measures the port registers against the mean
of all ``clk`` registers, and that mean was 3.374 ns::

  port_skew/func/slow_1p08V_125C/clk  1.258 ns (at most 0.5),
    u_core.u_status.status_q[1]$_DFFE_PP0P_/CLK at 2.116, mean 3.374; 46 of 46 port registers over

The status budget and the window together need a mean under about 2.85 ns.
A skew bound of 1.0 ns (``CTS_MAX_SKEW``) stops the padding: the mean fell
from 3.289 to 2.732 ns and the latest leaf from 3.452 to 2.811 ns on the
tree step's estimate, and the tree step's repairs took 20,700 um2 less
(960,006 against 980,692 um2 after shift hold).

=============================  ==============  ==============
slow corner, sign-off          run 1           run 2
=============================  ==============  ==============
mean of all ``clk`` registers  3.374 ns        2.763 ns
status registers               2.116 ns        2.288 ns
port skew (at most 0.5 ns)     1.258 ns        0.476 ns
port skew, typical, fast       0.827, 0.572    0.337, 0.253
setup, func, slow              +0.475 ns       +0.275 ns
setup, shift, slow             +1.858 ns       +1.393 ns
hold, fast                     +0.069 ns       +0.062 ns
cell area after the ECO        989,467 um2     966,678 um2
=============================  ==============  ==============

Worst path of each class on run 2, extracted as sign-off extracts, clocks
propagated (``make PART=512 final-report``; func and bist agree)::

  setup_wns_ns 0.245                 fast hold_wns_ns 0.061
  event_inputs         1.619 ns  ev1_col[6] -> u_core.u_rx1.ev_col[6]
  status_outputs       0.245 ns  u_core.u_status.status_q[0] -> status[0]
  crossbar_to_bank_7   4.884 ns  u_core.u_xbar.slot_valid[1] -> u_core.g_upper.u_bank7.u_queue.entries[22]
  bank_loop            1.636 ns  u_core.g_upper.u_bank6.u_buf0.u_macro/B_DOUT[7] -> ...u_bist.check_data[7]
  skew_table_read      0.522 ns  u_core.u_gate1.g_skew_512.u_skew.u_macro/A_DOUT[0] -> u_core.u_gate1.correct_time[12]
  response_data        2.064 ns  u_core.u_regs.address[2] -> u_core.u_regs.response_data[3]
  clock_gate_enables   0.755 ns  u_core.u_regs.u_frame.collect_buffer -> clockgate$_698/GATE
  fast hold event_inputs 1.140 ns  ev0_col[7] -> u_core.u_rx0.ev_col[7]

The broadcast to bank 7 keeps 4.9 ns, so one cycle is enough (C1). The
status output now sets the setup margin, as on the released parts.

Routing, spares, power and IR
-----------------------------

Global routing ended with 8 tracks over on 7 gcell edges, none short of
tracks, the tightest over bank 1's upper macro on Metal5 (99%). Detailed
routing left 0 markers and 0 antenna faults on both runs, and sign-off's DRC
and LVS passed on run 1. ``doc/part512/congestion.png`` shows the global
route of run 2's tree.

The spare step now finds the banks by query and adds groups where the units'
own groups leave logic out of reach (``SPARE_REACH_UM`` = 300): 31 unit
groups and 13 more, 44 groups, 2.12% of the standard cells. ``make PART=512
spare-report`` on run 2: largest distance 778.5 um, 95th percentile 292.8 um,
``SPARES PASS``. Without the added groups the figures were 1,326 and 471 um.

Sign-off's power on run 1's full-load window at the typical corner is
61.79 mW: macros 29.23 mW, pads 4.07 mW and the standard cells the rest, of
which the clock tree takes 12.18 mW. IR drop is 0.731% on VDD and 0.704% on
VSS against 1.6%.

What failed or went unchecked
-----------------------------

- ``record``: runs/signoff.csv has no row for ``sundial_chip_512`` until a
  run with ``--record``.
- Run 2 was signed off for slack, clocks and electrical only. Its tree and
  repairs differ from run 1, so DRC, LVS, IR and power must be run again on
  it. The status registers sit 24 ps inside the window, so the next step is
  a tree that reaches the far banks sooner, which moves the mean down and
  leaves the status registers room on both sides.
- The project's own checks ran on run 1's netlist: clock gates, X check,
  scan, boundary scan, memory BIST and utilization, 0 of 6 failed. The power
  ratios and macro enables do not run at 512 columns yet (bench list of the
  256-column part, banks 2 and 3 as the masked pair), and the latency bench
  was not run here.
