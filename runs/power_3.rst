Power 3: standard-cell power by unit
====================================

Partial load stood at 49.1% of full-load standard-cell power on the layout
of sign-off 4 (runs/checks_2.rst), 0.9 points under the limit. We split
each of the three bench windows by unit and by clock gate to see what
still toggles at partial load. ``make power-units`` writes the split. It
reads the power of every cell over the window (``scripts/power_cells.tcl``,
the same set-up as the power check) and sums it by the unit in the cell's
name. A cell without a unit in its name (most logic and the synthesis clock
gates) counts in the unit of most of the cells it drives. Clock tree, hold
and repair buffers are kept apart, and the tree is split into its ungated
part and the part below clock gates.

What stays on at partial load
-----------------------------

Most of the partial-load power is work that the function needs. The
partial run drains a frame during its window, as the full-load run does,
so the bank gates of banks 0 and 1 and the fitter gates of lanes 0 and 1
pass 99% of the clock edges in both runs, and their groups cost the same
(0.49, 0.44, 0.47 and 0.36 mW). The address and flag registers of the
drain pipeline load every cycle for the same reason. The gate units' root
gates pass 93 to 96% of the edges at half rate, since an event every other
cycle keeps a request in their pipeline, but their data registers load on
48 to 52% of the edges. The masked banks take 0.04 mW and the fitter lanes
of the masked banks 0.09 mW.

The part that does not scale is the ungated clock tree, 1.554 mW in every
window and 14% of partial-load power. Its leaves include 58 load-enable
clock gates of the March engines' read-data registers: 11 in each bank
channel, 8 at the spectrum store and 3 in each gate unit. These registers
were written on the free-running clock (``always_ff @(posedge clk)`` in
``sd_mbist_engine.sv``), so synthesis hung their gates on that clock beside
the engine's own gate. The gates never open outside BIST, but their clock
pins drew a branch of the ungated tree into every bank channel, masked or
not. Sharing each ungated buffer's power among its leaves by count gave
0.358 mW to the banks and 0.138 mW to the spectrum store.

The change
----------

Commit 027e6b7 puts the read-data register on the engine's gated clock.
It loads only on ``read_issued``, which is 0 whenever the engine's gate is
closed, so the register sees exactly the same loads. The synthesis gates
are now a level below the engine's gate, no deeper than the banks' own
registers. Synthesis still makes 1,137 clock gates, and the ungated leaves
in each bank channel go from 12 to 1.

Results
-------

Both columns come from ``make gds`` and ``make check-power power-units``
in one flow, with the router's extraction and the typical corner. "Before"
is the RTL of 24ae88e (unchanged since the freeze at 041b26d) and repeats
runs/checks_2.rst to the microwatt. "After" is commit 027e6b7.

::

  PASS power idle/full: 8.4% of full-load standard-cell power (1.847 of 22.000 mW, at most 15%)
  PASS power partial/full: 47.8% of full-load standard-cell power (10.520 of 22.000 mW, at most 50%)

=====================================  ===========  ===========
figure                                 before       after
=====================================  ===========  ===========
full-load standard cells               22.442 mW    22.000 mW
idle / full (at most 15%)              9.8%         **8.4%**
partial / full (at most 50%)           49.1%        **47.8%**
ungated clock tree                     1.554 mW     1.283 mW
routed setup WNS (flow report)         +0.498 ns    +0.111 ns
status registers' clock latency        2.21 ns      2.61 ns
=====================================  ===========  ===========

Standard-cell power by unit, in mW, for each window:

==========================  ======  ======  ======  ======  ======  ======
unit                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======
event receivers             0.179   0.179   0.210   0.210   0.268   0.271
gate units                  0.012   0.004   0.730   0.709   1.254   1.224
tracker                     0.000   0.000   0.005   0.005   0.010   0.009
crossbar                    0.068   0.068   0.207   0.210   0.410   0.412
banks 0 and 1               0.038   0.004   1.608   1.572   2.203   2.168
banks 2 and 3 (masked)      0.038   0.004   0.038   0.005   2.199   2.167
fitter                      0.011   0.011   2.732   2.733   6.663   6.658
spectrum store              0.035   0.023   0.039   0.023   0.039   0.023
register file               0.141   0.141   0.245   0.253   0.267   0.279
SPI, TAP, BIST, status      0.061   0.061   0.064   0.064   0.065   0.063
clock and reset             0.040   0.040   0.058   0.060   0.063   0.066
clock tree, ungated         1.554   1.283   1.554   1.283   1.554   1.283
clock tree, gated           0.020   0.020   2.868   2.731   6.036   5.958
hold buffers                0.008   0.005   0.366   0.361   0.765   0.754
repair buffers              0.005   0.005   0.251   0.269   0.544   0.583
not assigned                0.001   0.001   0.044   0.033   0.102   0.083
**total**                   2.210   1.847   11.019  10.520  22.442  22.000
==========================  ======  ======  ======  ======  ======  ======

The same totals split two ways, in mW:

==========================  ======  ======  ======  ======  ======  ======
part                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======
internal                    1.824   1.545   9.019   8.625   18.452  18.112
switching                   0.376   0.292   1.989   1.883   3.979   3.877
leakage                     0.011   0.011   0.011   0.011   0.011   0.011
clock network               1.762   1.402   5.680   5.183   9.878   9.441
registers                   0.427   0.427   4.009   4.011   9.601   9.599
logic                       0.021   0.019   1.330   1.326   2.963   2.960
==========================  ======  ======  ======  ======  ======  ======

The clock network holds the tree, the clock gates and the SPI clock mux.
A register's own clock pin counts under registers. The largest clock-gate
groups at partial load after the change, each with the share of edges its
gate passes (partial, full):

==========================================  ======  ======  ===========
gate                                        flops   mW      edges
==========================================  ======  ======  ===========
ungated (tree and flops)                    91      1.695   1.00, 1.00
``u_clkrst.u_gate_bank0``                   27      0.437   0.99, 1.00
``u_clkrst.u_gate_bank1``                   27      0.436   1.00, 1.00
``u_fitter.g_lane[1].u_clock_gate``         19      0.429   1.00, 0.99
``u_fitter.g_lane[0].u_clock_gate``         17      0.419   0.99, 1.00
``u_clkrst.u_gate_lane1``                   6       0.113   0.93, 1.00
``u_clkrst.u_gate_lane0``                   6       0.110   0.96, 1.00
``u_clkrst.u_gate_fitter``                  3       0.080   1.00, 1.00
``u_regs.u_counters.u_clock_gate``          0       0.063   0.68, 1.00
``u_fitter.g_lane[3].u_clock_gate``         19      0.056   0.14, 1.00
==========================================  ======  ======  ===========

Full-load power fell by 0.44 mW too, 0.27 mW of it in the ungated tree,
so the ratio gains 1.3 points and not the 2.2 that the partial-load saving
alone would give. The repair buffers and the gated tree moved by a few tens
of microwatts each way with the new placement.

Checks
------

The bench (16 runs), coverage and the lock pass on the new RTL. On the new
routed netlist the memory BIST simulation ends in register ``6000`` (done,
pass, no failing macro of 11), the clock-gate share is still 97.2% of 6,558
flops, no macro is enabled in idle or in a masked bank at partial load, the
four scan chains (1,603 to 1,604 flops) shift every bit, no control pin is
unknown after reset, boundary scan passes, the latency testbench still gives
9 cycles, and equivalence of the placed netlist with the RTL ends in exit 0.

::

  signoff run signoff/sundial_chip.toml --only lock,design,bench,coverage --out DIR -j 4
  make gds LAYOUT_THREADS=4 SYNTH_THREADS=4 PNR_THREADS=4
  make check-power power-units
  make check-mbist check-clock-gates check-macro-enables check-scan check-xprop check-boundary
  make equiv EQUIV_THREADS=4
  make latency

Open and unchecked
------------------

The status registers' clock latency in the flow's routed report went from
2.21 to 2.61 ns, and routed setup WNS, on the four status outputs, from
+0.498 to +0.111 ns. The flow gives those registers a buffer of their own
three buffers above their leaves, and with 58 fewer leaves the tree
builder clustered the ungated tree differently, so that net now sits later
in the tree. Sign-off 4 found the status paths 0.23 ns worse extracted than
the routed report, so the new layout may miss them at sign-off. The fix
belongs in the clock-tree step (choose the status buffer's source net by
its latency, not by its level) and was not made here. No sign-off timing,
IR, DRC or LVS was run on the new layout, nor the mutants, and the README
keeps the figures of sign-off 4 until the next sign-off.

The remaining ungated tree (1.283 mW) feeds mostly the crossbar's slot
registers and their 16 gates (0.380 mW by leaf count), the event receivers'
capture flops (0.205 mW), the register file (0.145 mW) and the spectrum
store's read-data gates (0.079 mW). The crossbar runs at partial load, so a
gate there would save power only in idle. The split by leaf count is an
estimate, since a buffer near the root serves far and near leaves alike.
