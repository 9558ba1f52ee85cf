Power 7: the crossbar off the free-running clock
================================================

After the stage gates (runs/power_6.rst), partial load stood at 48.1% of
full-load standard-cell power, and the free-running tree cost 1.222 mW in
every window. By share of sinks, the crossbar was the largest part of that
tree, about 0.33 mW: its 8 ``slot_valid`` flops, 2 ``lane_masked`` flops
and the 16 gates that synthesis inferred for the slot fields, all on ``clk``
in the middle of the core. The review (rows R27 and R28) put the gain that
is sure at about 0.07 mW at partial load, since the unmasked banks' and the
lanes' gates pass nearly every edge there, and found that the latency
testbench had stopped writing events when the stage gates landed.

The change
----------

Commit 5ca8495 puts the slot registers of bank ``k`` on ``clk_bank[k]`` and
each lane's masked flag on that lane's clock. The crossbar's new output
``slot_request[k]`` (an event that enters bank ``k``'s slots) joins the
bank's clock request, and the masked flag joins its lane's request, so that
every register loads on the same edges as before. Checks on the new RTL: the
bench passed 16 of 16 runs, coverage and mutants passed, equivalence ended
in exit 0, the latency testbench gave 9 cycles, and 9 random starts of the
whole chip passed.

Results
-------

At the clock tree, with placement estimates, partial load fell from 46.6%
to 45.8%. Routed, with the typical hand-off SPEF (``make gds views
power-units`` at commit 5ca8495):

==========================  ======  ======  ======  ======  ======  ======
unit                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======
receivers                   0.179   0.179   0.280   0.287   0.401   0.412
gate units                  0.016   0.016   0.804   0.774   1.446   1.395
crossbar                    0.069   0.000   0.220   0.198   0.448   0.451
banks 0 and 1               0.004   0.004   1.685   1.688   2.348   2.349
banks 2 and 3 (masked)      0.004   0.004   0.004   0.004   2.330   2.331
fitter                      0.011   0.009   3.088   3.022   7.350   7.280
register file               0.141   0.142   0.261   0.263   0.282   0.272
other units                 0.135   0.128   0.229   0.207   0.313   0.294
clock tree, free-running    1.222   0.979   1.222   0.979   1.222   0.979
clock tree, gated           0.014   0.013   2.817   2.728   5.802   5.817
hold and repair buffers     0.003   0.006   0.713   0.744   1.595   1.718
**total**                   1.796   1.479   11.324  10.894  23.536  23.298
idle or partial / full      7.6%    6.3%    48.1%   46.8%
==========================  ======  ======  ======  ======  ======  ======

"Other units" are the tracker, spectrum store, SPI target, TAP, BIST
control, clock and reset, status and the unassigned cells.

The crossbar's own idle power went to zero and the free-running tree fell
by 0.24 mW. Partial load fell by 0.43 mW and full load by 0.24 mW, so the
ratio gained 1.3 points, more than the review's sure part, because the
whole tree came out smaller on the new placement. Routed setup is +0.420 ns
at the slow corner (func, bist), +1.855 ns in shift, and hold +0.069 ns at
the fast corner in every mode after the ECO step put two delay cells in.

Where partial load stops
------------------------

This was the third change for partial-load power, and 45% is missed at
46.8%. The partial run drains a frame during its window as the full-load
run does, so the bank gates and fitter lane gates of the unmasked banks pass
99 to 100% of the edges in both runs. The banks, the fitter and the gated
trees take 7.442 mW at partial load against 17.777 mW at full load (41.9%).
The rest takes 3.452 mW against 5.521 mW (62.5%): the free-running tree
(0.979 mW in every window, now mostly the receivers, register file, status
and clock entry), the event path at half rate, and the hold and repair
buffers. With the drain side as it is, 45% needs another 0.41 mW off the
rest at partial load and nothing off full load. A change that cut the
drain's cost would lower full load more than partial load and raise the
ratio.

Not checked here
----------------

Sign-off was not run on this layout in this record. The release run is in
runs/release_2.rst.
