Equivalence 1: placed netlist against the RTL
==============================================

This run proved the netlist that placement writes (``build/place/sundial_chip.v``,
with scan flops and stitched chains) equal to the RTL, with ``make equiv``.
The design was the RTL of this landing with ``FITTER_LANES`` = 2. Only exit
code 0 of the checker counts as a pass.

The first two tries failed, each on a view of the pad ring:

1. The placed netlist holds the 77 bond pads that the pad step puts on the
   I/O cells. They have a LEF but no Liberty and no model, so the checker
   refused the netlist.
2. With the bond pads, fillers and corners left out, the checker compared
   the I/O cells as boxes at their pins, since their Liberty marks them as
   pads. The constants ``test_mode`` = 0 and ``scan_en`` = 0 then stopped at
   the input pads and never reached the status multiplexers or the scan
   enables. The status pins showed the chain ends, and 5,573 points differed.

The fix gives the checker its own three-line models of the three signal pads
in use (``tools/equiv_pads.v``) in place of their Liberty, drops the supply
pads, fillers and corners, and takes the bond pads out of the copy of the
netlist that it reads. The bond pads have one pin each, on the pad net, and no
logic.

======================================  ==============================
try                                     result
======================================  ==============================
kit views as they are                   refused (bond pad undefined)
bond pads dropped, pads as boxes        not equivalent, 5,573 points
pad models, bond pads taken out         equivalent, in 38 s
======================================  ==============================

The pass holds ``scan_en`` and ``test_mode`` at 0, lists ``clk``,
``spi_sclk`` and ``tck`` as clocks and leaves out the checks for glitches on
clocks and clears, which need a single clock. Registers are matched by
behaviour, not one to one. The scan shift path and test mode are not covered
by it, nor are the eleven macros, which are compared at their pins. The
checker's lines are in ``tools/logs/equiv_1.txt``.
