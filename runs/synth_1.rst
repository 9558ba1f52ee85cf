Synthesis 1: first synthesis of the full RTL
============================================

This run synthesized the RTL of this landing at the slow corner with
``make synth`` (``tools/synth.tcl`` and ``constraints/func.sdc``), and the
same script on scratch copies of the RTL with ``FITTER_LANES`` at 1 and 4, so
that the parameter can be set from the cell counts. It also decided how
synthesis sees the reset and test inputs.

Cell counts
-----------

Counts come from ``build/synth/cells.txt``. Logic cells leave out buffers,
ties, the 11 macros and the 77 pads. The area is that of the standard cells.

============  ===========  ============  =======  ===========  ==================
FITTER_LANES  total cells  logic cells   buffers  registers    cell area (um2)
============  ===========  ============  =======  ===========  ==================
1             19,923       19,030        803      5,181        410,452
2             22,472       21,487        895      5,545        450,944
4             27,366       26,241        1,035    6,270        529,330
============  ===========  ============  =======  ===========  ==================

Four lanes come nearest the requirement's estimate of 31,000 cells. The
locked ceiling of 62,000 is far from all three.

Clock gates for registers behind the resets
-------------------------------------------

The first run inferred no clock gate at all. Synthesis keeps the enable
multiplexer of every register whose clear it takes for untimed, and every
clear here comes from ``rst_n`` or ``trst_n`` through a reset synchronizer
that ``test_mode`` bypasses. The functional constraints give those three
inputs no input delay (``rst_n`` and ``trst_n`` have a ``set_max_delay``
instead, and ``test_mode`` is held by case analysis), so every clear counted
as untimed.

The synthesis script now lifts the exceptions on ``rst_n`` and ``trst_n`` and
gives the three inputs an input delay of 0 against their clocks before it
builds. The mode constraints are unchanged, and sign-off still reads them as
written.

=========================  ===========  ===========
FITTER_LANES = 2           before       after
=========================  ===========  ===========
inferred clock gates       0            939
register bits behind them  0            5,022 of 5,545
total cells                31,963       22,472
cell area (um2)            510,646      450,944
=========================  ===========  ===========

The root gates of the RTL (nine ``sd_clock_gate`` instances) come on top, and
every inferred gate has its test enable on ``test_mode``, like the root gates.
The synthesis log lines are in ``tools/logs/synth_1.txt``.

Timing estimate
---------------

The synthesis estimate, with ideal clocks and wires by fan-out, misses the
10 ns clock by 2.8 ns (total negative slack -97 ns). The latest paths run into
the 32-bit event counters of the register file and into the clock gates of the
frame timer (``u_core.u_regs.u_frame.frame_age``). The CI flow placed a
netlist of the same settings (22,388 cells, from the RTL a few minutes
earlier) and read a setup WNS of +0.74 ns with ideal clocks after repair
(``build/place/summary.txt``), so the estimate is not taken as a miss. Neither
figure is sign-off timing, which needs the routed layout.

Not checked here: power and the share of flops behind clock gates, which the
project's own scripts measure.
