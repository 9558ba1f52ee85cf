Checks 2: the project's own checks on the frozen RTL
====================================================

``make checks`` ran on the routed netlist and layout of commit 47f33f9 (the
layout of sign-off 4), and ``make latency`` on the RTL of 041b26d. The power
figures come from the router's extraction and the SRAMs' typical Liberty.

=====================================  ==============================================
check                                  result
=====================================  ==============================================
clock-gate share (at least 90%)        97.2% of 6,558 flops
X after reset                          none of 1,337 control pins unknown
scan chains                            1,603, 1,603, 1,603 and 1,604 flops, spread 1
scan shift at 40 ns                    flush and 3,224 random bits, every bit as shifted
boundary scan                          IDCODE 15d47001, BYPASS, SAMPLE/PRELOAD, EXTEST
memory BIST register                   ``6000`` (done, pass, no failing macro)
full-load standard cells               22.44 mW
idle / full (at most 15%)              9.8%
partial / full (at most 50%)           49.1%
macro enables, idle and partial        none
utilization, core less keep-out        52.4% routed, 49.9% placed (target 52 +- 3%)
latency, capture to bank write         9 cycles (at most 9)
=====================================  ==============================================

::

  PASS power idle/full: 9.8% of full-load standard-cell power (2.210 of 22.442 mW, at most 15%)
  PASS power partial/full: 49.1% of full-load standard-cell power (11.019 of 22.442 mW, at most 50%)
  PASS utilization: 52.4% of the core less the keep-out (target 52 +- 3); cells 838619 um2, macros 2240442 um2, core 5999756 um2

Partial load passes by 0.9 points. runs/power_2.rst splits the power by unit
and says what still stays high. ``make check-faults`` plants a fault for each
check (a broken chain, a stuck BIST bit, swapped boundary pins, an unreset
phase flop, an ungated netlist, high idle power, enabled macros) and every
one was caught: ``0 of 7 planted faults went uncaught``.
