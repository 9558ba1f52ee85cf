Sign-off 4: the frozen RTL on its final floorplan
=================================================

This was a whole ``signoff run signoff/sundial_chip.toml -j 8 --record`` on
the layout that ``make gds`` built at commit 47f33f9 (the layout is the same
from 49a0a39 on): RTL frozen at 041b26d, ``FITTER_LANES`` = 4, a die of
3,176 um. It took 16 minutes. The verdict was ``SIGNOFF OPEN``: every check
passed but ``electrical``, whose only misses stand in signoff/pending.

Result
------

=============================  =======  ===========================================================
check                          verdict  figure
=============================  =======  ===========================================================
bench                          pass     11 runs; 2,000 events per 1,000 cycles, one bank 1,007,
                                        frame 1,040 cycles
coverage                       pass     lines 99.6%, branches 98.7%
mutants                        pass     96.7% caught, 100% in control logic
gatesim, equiv, rtl            pass     22 of 22 netlist runs
crossings, structure           pass     261 crossings
sdc, exceptions, constrained   pass     16 exceptions over 1,076 endpoints
slack                          pass     setup +0.268 ns (func and bist, slow); hold +0.149 ns
                                        (func, fast); shift setup +1.84 ns, hold +0.177 ns
clocks                         pass     latency 2.47 ns (``clk``), 2.58 ns (``tck``) at the slow
                                        corner; port skew 0.34 ns; clock slew 45 ps
electrical                     open     ``spi_miso`` and ``tdo`` pads at 10.25 pF, tables end at 10 pF
power                          pass     87.0 mW: macros 55.8, pads 4.0, standard cells 27.2
ir                             pass     0.95% (11.4 mV), at most 1.6%
drc, lvs, routing, antenna     pass     no marker
placement, grid, macros        pass     utilization 51.3% by sign-off's count
record                         n/a      written to runs/signoff.csv
=============================  =======  ===========================================================

Excerpt of the run's log:

::

  PASS  slack        60 of 60 items passed, 84 s
  PASS  clocks       30 of 30 items passed, 127 s
  PASS  ir           2 of 2 items passed, 431 s
  PASS  lvs          27 of 27 items passed, 838 s
  PASS  drc          3 of 3 items passed, 951 s
  SIGNOFF OPEN sundial_chip (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Margins that are thin
---------------------

The status outputs set the setup margin: the 30 mA pad takes 4.4 ns into the
10 pF board load, and the registers are clocked 0.34 ns before the port
registers' mean, of a window of 0.5 ns. Partial load is at 49.1% of full-load
standard-cell power (runs/checks_2.rst), against a limit of 50%.

Not run
-------

``frozen`` and ``rebuilt`` list nothing, so they had nothing to judge. The
kit's extra DRC rules were left out (``decks.extra_rules = false``), and the
stricter antenna deck of the kit was not run.
