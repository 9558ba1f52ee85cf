Sign-off 1: the first whole sign-off of the routed chip
=======================================================

This run was the first ``signoff run signoff/sundial_chip.toml`` over every
check, on the layout that ``make gds`` built from commit 879a54e
(``FITTER_LANES`` = 4, 28,570 cells after synthesis, die 3,115 um). It ran
with 8 jobs and took 23 minutes, most of it in power, gate simulation, DRC
and LVS. The layout had been judged only by parts of sign-off before.

Result
------

=============  =======  ==============================================================
check          verdict  figure or first miss
=============  =======  ==============================================================
bench          pass     11 runs, 2,000 events per 1,000 cycles, frame 1,040 cycles
coverage       pass     lines 99.6%, branches 98.7%
mutants        pass     90% caught, 90% in control logic; five survivors
gatesim        pass     22 of 22
equiv, rtl     pass     120 of 22,558 points rest on random cycles (fitter products)
crossings      pass     261 crossings
sdc, exceptions, constrained  pass
slack          open     func and bist met at every corner (setup +0.058 ns slow,
                        hold +0.094 ns fast); shift setup -7.58 ns at 40 endpoints
clocks         pass     latency 2.69 ns (tck) and 2.54 ns (clk) at the slow corner,
                        port skew 0.31 ns
electrical     open     ``spi_miso`` and ``tdo`` pads at 10.25 pF, tables end at 10 pF
power          pass     92.1 mW (standard cells 30.3 mW, macros 55.8 mW, pads 4.0 mW)
ir             fail     VDD 2.43%, VSS 2.16%, at most 1.6%
drc            open     M2.j, M2Fil.h and M5Fil.h density, no other rule
lvs            pass     (the row left over from placement failed as stale)
routing, antenna, placement, grid, macros  pass
record         error    no ``runs/signoff.csv`` row yet
=============  =======  ==============================================================

Eight checks failed only because the pending list still held rows from the
placed layout (routing, antenna, parasitics, corners, clocks, lvs), under which
nothing failed any more. Those rows are gone.

Causes of the misses
--------------------

The IR drop is taken from the supply pins of the layout, and the DEF gives
VDD and VSS one pin shape each, on one pad:

::

  fail drop/VDD: 2.4327 % (at most 1.6), 29.2 mV at u_core.u_bank3.u_buf1.u_macro
  note: static, with ideal supplies: VDD over its 1 pin shapes on Metal5, at pads

The chip has five VDD and five VSS pads on the core ring, so the figure is
that of a grid fed from one pad. The fix is a pin shape on every core supply
pad.

The own fill leaves Metal2 under the 35% global density and Metal2 and Metal5
under the 25% coverage of some 800 um windows over the bank macros, where
the macros' own metal does not count toward the window.

The shift-mode setup miss is a constraint fault, described in
runs/route_1.rst. The capacitance miss is a limit of the kit's tri-state pads
and stands in the pending list with that reason.

Not run
-------

``frozen`` and ``rebuilt`` list nothing, since the RTL is not frozen and no
view is rebuilt. The kit's extra DRC rules were left out
(``decks.extra_rules = false``).
