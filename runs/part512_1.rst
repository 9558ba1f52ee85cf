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

Run 2, whole sign-off
---------------------

Run 2's GDS was then signed off whole with ``--record`` (``signoff run
signoff/sundial_chip_512.toml -j 5 --record``, 79 minutes), which wrote the
part's row into runs/signoff.csv::

  PASS  clocks       30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          27 of 27 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS sundial_chip_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ==========================================
figure (run 2, sign-off)           value
=================================  ==========================================
setup, slow, func and bist; shift  +0.275 ns; +1.393 ns
hold, fast (all modes); worst      +0.065 ns; +0.062 ns at the slow corner
port skew at ``clk``, slow         0.476 ns (at most 0.5), status registers
                                   at 2.288 ns, mean 2.763 ns
full-load power, typical           59.80 mW
IR drop, VDD and VSS               0.697%, 0.671% (doc/part512/ir_report.rst)
coverage; mutants                  99.66%, 98.93%; 29 of 30, 19 of 20
utilization of the final layout    51.8%, 966,678 um2 of cells
=================================  ==========================================

The project's own checks ran on run 2's netlist after the checks learned
the part (the boundary-scan and BIST testbench, the X check's macro count,
the BSDL, the macro list of the enable check): clock gates 97.9% of 8,407
flops, X check 0 of 1,539 control pins unknown, four scan chains of 2,062
and 2,063 flops flushed, boundary scan over 43 cells with IDCODE
``15d48001``, BIST register ``600000``, idle 6.3% and partial 46.2% of
full-load standard-cell power, no macro enabled in idle or in a masked bank,
and 51.2% utilization at the start: 0 of 8 failed, and each planted fault
of the X check, boundary scan and BIST is caught. The power report of
doc/part512 was not made, since it needs the part's hand-off views, which
were not built.

What failed or went unchecked
-----------------------------

- Run 1 failed ``clocks`` and ``record``; run 2 passes both (above).
- The status registers sit 24 ps inside the port window, so the next step is
  a tree that reaches the far banks sooner, which moves the mean down and
  leaves the status registers room on both sides. Hold is +0.062 ns.
- The part's hand-off views, pad list document, power report, the extra DRC
  rules and the stricter antenna deck were not run on it. The latency
  testbench (9 on bank 7) runs on the RTL in CI.
