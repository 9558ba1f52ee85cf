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
pins, and the same 5% derates. Two things are added around the model
(``scripts/views_board.sdc``):

* The clocks are propagated, so that the model's own clock tree paths are
  added at the chip's clock pins.
* ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to``
  (tools/README.rst, Hand-off views), and the model holds no status
  registers for the SDC's ``-from`` to name. The status ports therefore get
  the same two-cycle multicycle from the ``clk`` clock (``-setup 2``,
  ``-hold 1``). Without it the model times them as one-cycle paths, with
  10 ns less for setup.

The model's arcs carry no derate of their own. Its ``clk`` to ``status[3]``
arc is 6.88 ns at slow, and with the board's 5% it gives 7.18 ns from the
clock pin, against 7.18 ns at sign-off.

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

Each port's worst setup and hold slack through the model, over every path
group, is compared with sign-off's. Sign-off lists the worst path of each
endpoint, so an input port has a sign-off figure where it starts such a
path. A port fails when the model reads more than 0.1 ns better than
sign-off, which is under half the smallest port margin (``status[3]``,
+0.220 ns at slow), or more than 0.5 ns worse. ``rst_n`` and ``trst_n`` are
not compared. Sign-off times them by ``set_max_delay -ignore_clock_latency``
alone, with no port budget, and the model cannot carry that.

The first run found the views far off. Their extraction counted the 70 um
squares of the bond pads as 1.62 pF on every pad net, which sign-off's
extraction leaves out, and their capacitance was nominal at every corner.
Through them ``status[3]`` read -1.493 ns of setup at slow and ``spi_miso``
-1.340 ns, on a chip that sign-off passes. The views are now extracted by
the same procedure as the ECO step (flow/extract.tcl): the port nets are
left out of the SPEF, the via resistances are sign-off's and the
capacitance is scaled by 1.12 at slow and 0.88 at fast. The check's first
version also took the first path group's slack of a port rather than the
worst, which for the event inputs was a 10 ns ``set_max_delay`` to the
boundary cells, and it took the chip instance out of the board's derate.
Both were mended.

With the views that flow/extract.tcl extracts, every corner passes, with 100
port slacks compared at each. In ns, sign-off then the views:

=================  ======  ===============  ===============  ===============
port               check   slow             typ              fast
=================  ======  ===============  ===============  ===============
``ev0_col[0]``     setup   2.847 / 2.810    3.817 / 3.785    4.347 / 4.326
``ev0_col[0]``     hold    1.756 / 1.747    1.379 / 1.369    1.192 / 1.182
``status[3]``      setup   0.220 / 0.178    3.034 / 3.005    4.432 / 4.406
``status[3]``      hold    6.491 / 6.481    3.837 / 3.827    2.551 / 2.543
``spi_miso``       setup   1.858 / 1.852    4.069 / 4.058    5.198 / 5.194
``spi_miso``       hold    2.407 / 2.403    1.368 / 1.365    0.925 / 0.923
``tdo``            setup   3.843 / 3.812    6.883 / 6.851    8.457 / 8.433
``spi_mosi``       setup   17.904 / 17.594  20.153 / 19.953  21.400 / 21.250
``tdi``            setup   34.195 / 33.705  35.501 / 35.162  36.184 / 35.947
=================  ======  ===============  ===============  ===============

Every compared port reads the same as sign-off or a little worse through
the views. The largest differences are on the SPI and TAP data inputs
(``tdi`` 0.49 ns worse at slow), whose capture flops sit behind a clock
that the model times as a plain arc from the pin.

Not checked
-----------

The shift and bist SDC views were not read back, nor the GDS, the SPEF
or the netlist view on their own. The obstruction check has no fault case.
