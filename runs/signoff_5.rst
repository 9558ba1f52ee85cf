Sign-offs 5 to 7: the 52% outline
==================================

Both were whole ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` runs
on the first layout of the new outline: the core sized for the netlist that
enters placement at 52% (die 3,115 um), the released outputs at 9.5 pF, wire
estimates from the extraction rules, the shift-mode hold margin at routing
down from 0.25 to 0.1 ns (runs/growth_1.rst), and the ECO step after
routing. Each took 13.5 minutes.

Sign-off 5 ran at commit 2183d31. Every check passed, and the verdict was
``SIGNOFF FAIL`` for one reason::

    FAIL  electrical   28 of 29 items passed, 66 s
            fail pending/capacitance/*: nothing fails under the pending row
            sundial_chip:electrical:capacitance/*: remove the row

The tri-state pads now see 9.75 pF (9.5 pF of board load and their pin),
inside their tables, so the row that had kept the class open came out of
signoff/pending. Sign-off 6 ran at commit 52e0685, which also carries the
assertion changes of the register file and the gate units. Synthesis gave
the same netlist, so the layout was the same, and the verdict was::

    SIGNOFF PASS sundial_chip: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

Commits 7727c7d and 271fc3c then moved the router's estimate setting into
tools/. ``make gds`` at 271fc3c rebuilt every layout step and gave the same
routed DEF and netlist byte for byte, so the GDS step, whose inputs had not
changed, did not run again.

Sign-off 7 checked the release path: ``make signoff SIGNOFF_JOBS=8`` (no
``--record``) in a fresh clone of commit 6dee70f, from synthesis on. It took
16 minutes, built the same final DEF byte for byte, compared its figures
with runs/signoff.csv and passed::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS sundial_chip: 29 passed; not applicable: lock, frozen,
      rebuilt, levels, faults

The own checks and the latency testbench passed there too, with the same
figures. The clone's GDS has a different checksum from the one in the
working tree, although both come from the same DEF. The difference was not
looked into.

Result of sign-off 6
--------------------

=============================  =======  ===========================================================
check                          verdict  figure
=============================  =======  ===========================================================
bench                          pass     11 runs; 2,000 events per 1,000 cycles, one bank 1,007,
                                        frame 1,040 cycles
coverage                       pass     lines 99.6%, branches 98.7%
mutants                        pass     96.7% caught, 100% in control logic
gatesim, equiv, rtl            pass     22 of 22 netlist runs
crossings, structure           pass     261 crossings
sdc, exceptions, constrained   pass     16 exceptions over 1,060 endpoints
slack                          pass     see below
clocks                         pass     latency 2.37 ns (``clk``, slow), port skew 0.24 ns,
                                        clock slew 69 ps
electrical                     pass     28 of 28, the tri-state pads inside their tables
power                          pass     85.6 mW: macros 55.8, pads 4.1, standard cells 25.8
ir                             pass     0.90% (10.8 mV), at most 1.6%
drc, lvs, routing, antenna     pass     no marker
placement, grid, macros        pass     utilization 52.35% by sign-off's count (whole core)
goals                          pass     die 9,703,225 um2, at most 9,710,000
record                         n/a      written to runs/signoff.csv
=============================  =======  ===========================================================

======  ================  ================  ================
mode    setup, slow       hold, fast        hold, slow
======  ================  ================  ================
func    +0.220 ns         +0.065 ns         +0.254 ns
shift   +1.858 ns         +0.065 ns         +0.254 ns
bist    +0.220 ns         +0.065 ns         +0.254 ns
======  ================  ================  ================

Own checks on the same layout (``make checks latency``, all pass):
clock-gate share 97.2%, no unknown control pin after reset, four chains of
1,603 to 1,604 flops shifted at 25 MHz, boundary scan and memory BIST on the
netlist, idle at 7.5% and partial load at 48.0% of full-load standard-cell
power (1.594 and 10.149 of 21.148 mW), no macro enabled in idle or for the
masked banks, utilization 51.7% entering placement and 53.5% routed,
latency 9 cycles.

Margins
-------

The worst setup path is ``status[3]`` at the slow corner, +0.220 ns. Its
budget is derived in doc/plan.rst. The worst hold, +0.065 ns at the fast
corner in every mode, is where the routing step's repair at 0.1 ns on
global routes ends up after extraction. The ECO step read the routed layout
at +0.067 ns and, finding nothing that violates, passed it on unchanged.

Not run
-------

``frozen`` and ``rebuilt`` list nothing, so they had nothing to judge. The
kit's extra DRC rules were left out (``decks.extra_rules = false``), and the
stricter antenna deck of the kit was not run.
