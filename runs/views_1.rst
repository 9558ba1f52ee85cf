Views 1: the hand-off views read back as an integrator would
=============================================================

``make check-views`` (scripts/views.mk, scripts/check_views.tcl) opens a fresh
openroad session at each corner and reads the views of the signed-off
layout as they stand in ``build/views/``: the technology LEF of the kit and
the abstract ``sundial_chip.lef``, the kit's cell Liberty of that corner
(for the board's driving cell) and the timing model
``sundial_chip_CORNER.lib``. It writes a wrapper ``sundial_board`` with one
instance of ``sundial_chip`` whose ports, taken from the netlist view, are
wired to top-level ports of the same names, links it, and reads the SDC
view ``sundial_chip_func.sdc`` followed by ``scripts/views_board.sdc``. The
sign-off figures come from its timing of the flat layout in func mode
(``build/signoff/sundial_chip/timing/func/CORNER/sta.tsv``). The check
never rebuilds the views, and a view that cannot be read, a missing file or
a corner without sign-off timing fails it.

Board constraints
-----------------

The SDC view is the chip's own ``constraints/func.sdc``, so the board puts
clocks on ``clk``, ``spi_sclk`` and ``tck`` with the chip's budgets at the
pins. Three things are added around the model:

* The clocks are propagated, so that the model's own clock tree paths
  (2.22 ns rise at slow on ``clk``) are added at the chip's clock pins.
* The model was written in a session with the chip's 5% derate loaded, so
  the instance is taken out of the board's derate to avoid counting it
  twice. Left in, it moves status setup at slow by a further 0.45 ns.
* ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to``
  (tools/README.rst, Hand-off views), and the model holds no status
  registers for the SDC's ``-from`` to name. The status ports therefore get
  the same two-cycle multicycle from the ``clk`` clock (``-setup 2``,
  ``-hold 1``). Without it the model times them as one-cycle paths, with
  10 ns less for setup.

Abstract
--------

At every corner the abstract passes:

.. code-block:: text

   PASS LEF size 3115.000 x 3115.000 um equals the die
   INFO 61 signal pins and 16 supply shapes against 77 bond pads
   PASS every pin on its own bond pad, every pad taken, obstructions across the die on every routing layer

Each pin shape must equal the 70 um square of a ``bondpad_70x70`` in the
final DEF whose net is the pin's own, and each of the 77 pads must carry
exactly one shape. The obstructions on each of Metal1 to TopMetal2 reach the
pad ring on all four sides. They are the layout's own shapes, not a solid
blockage, so an integrator who must not route over the die has to block it
whole.

The fault case ``tests/cases/views_pin_moved.sed`` moves ``status[3]`` one
pad up, onto the pad of ``spi_sclk``. ``make check-views-faults`` shows the
check failing on it:

.. code-block:: text

   FAIL pin status[3] at (2975.000 1548.000) lies on IO_BOND_pad_spi_sclk, which is not on net status[3]
   FAIL bond pad IO_BOND_pad_spi_sclk carries 2 pin shapes (spi_sclk, status[3])
   FAIL bond pad IO_BOND_pad_status_3 has no pin

Port slacks
-----------

Each port's worst setup and hold slack through the model is compared with
sign-off's. Sign-off lists the worst path of each endpoint, so an input
port has a sign-off figure where it starts such a path. The tolerance is
0.1 ns, which is below half the smallest port margin at sign-off
(``status[3]``, +0.220 ns at slow). A model within it gives the integrator
sign-off's verdict on every port. Table interpolation in the model accounts
for a few ps. The table gives the worst port of each group, in ns (sign-off,
then the views).

=================  ======  ===============  ===============  ===============
ports              check   slow             typ              fast
=================  ======  ===============  ===============  ===============
events (40 pins)   setup   2.055 / 2.347    3.321 / 3.602    4.008 / 4.240
events (40 pins)   hold    1.677 / 1.480    1.344 / 1.203    1.170 / 1.058
``status[3]``      setup   0.220 / -1.493   3.034 / 1.843    4.432 / 3.600
``status[3]``      hold    6.491 / 8.632    3.837 / 5.267    2.551 / 3.545
``spi_miso``       setup   1.858 / -1.340   4.069 / 2.033    5.198 / 3.754
``spi_miso``       hold    2.407 / 4.280    1.368 / 2.579    0.925 / 1.722
``spi_mosi``       setup   17.904 / 16.889  20.153 / 19.427  21.400 / 20.754
``spi_mosi``       hold    1.614 / 1.322    0.943 / 0.795    0.599 / 0.525
``tms``            hold    1.371 / 0.668    0.481 / 0.330    0.265 / 0.174
``tdo``            setup   3.843 / 0.863    6.883 / 4.914    8.457 / 6.985
``rst_n``          setup   8.147 / 7.577    8.855 / 8.485    9.254 / 9.047
``trst_n``         setup   7.323 / 7.380    8.306 / 8.344    8.878 / 8.966
=================  ======  ===============  ===============  ===============

The check fails at every corner (97, 74 and 60 failures at slow, typical
and fast, every one a port slack outside the tolerance). The event lanes are within 0.57 ns of
sign-off on setup and 0.25 ns on hold, but the outputs are off by up to
3.2 ns at slow. Setup through the views is worse than sign-off and hold
better, by about the same amount, so every output path is slower in the
model.

Cause
-----

The views' extraction counts the 70 um squares of the bond pads as pad-net
capacitance, as the router's own extraction does (ECO 1, Extraction). Every
pad net in ``sundial_chip_slow.spef`` carries it, where sign-off's SPEF
leaves the pad nets out:

.. code-block:: text

   *D_NET *5 1.61992
   *D_NET *18 1.61992
   *D_NET *59 1.61992

The model carries the same 1.62 pF twice. It is inside every arc written
from that extraction, and it is the pin capacitance of every port
(``capacitance : 1.8639`` on the inputs, ``1.6199`` on the outputs). The
board's ``sg13g2_buf_4`` then drives 1.86 pF into each input, clock pins
included, and each output pad drives 11.6 pF where sign-off has about 10 pF.
Inputs lose much of it again, because the clock pins are slowed as much as
the data pins. The outputs keep it, so ``status``, ``spi_miso`` and ``tdo``
take the largest errors. In a scratch copy of the slow model with 1.62 pF
taken off each pin capacitance, the event lanes' hold agreed with sign-off
within 0.054 ns. Status setup was within 0.34 ns, the rest of the error
being inside the arcs. That copy is not a view and was not kept.

The views are pessimistic, not optimistic, so an integrator would not
accept a chip that misses its budget. They would, however, see a status
setup miss of 1.5 ns at slow on a chip that sign-off passes.

Fix and what was not done
-------------------------

The views step writes its SPEF and model from an extraction that includes
the pad nets. Writing them as the ECO step extracts, with the port nets
left out of the SPEF and sign-off's capacitance scale, should bring the
model within the tolerance. The views step is part of the flow and was not
changed here, so ``make check-views`` stays failing until the views are
written again. The check was not run on the ``shift`` and ``bist`` SDC
views, and the GDS and SPEF views were not read back.
