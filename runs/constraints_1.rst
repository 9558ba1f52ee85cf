Constraints 1: the three modes on the placed design
====================================================

This run held the constraints of the three modes to the specification's limits
on the placed DEF of the CI flow, with ``make early`` (``signoff run --early``),
and listed the clock-domain crossings with
``signoff run --only crossings`` on the same DEF. It decided two constraints.

SPI select
----------

``spi_cs_n`` was first an asynchronous input with a 10 ns ``set_max_delay``.
It also drives the MISO pad's enable through one inverter, and a
``set_max_delay`` to an output port counts that port's 16 ns output delay, so
the path from ``spi_cs_n`` to ``spi_miso`` read -11.94 ns (pad in 1.03 ns,
inverter 0.23 ns, pad out 4.68 ns, against 10 - 16 = -6 ns). A longer bound
would break the specification's 10 ns limit on ``set_max_delay``.

In SPI mode 0 the host moves ``spi_cs_n`` at least half an SCLK period away
from the rising edges, so it is now timed as an SCLK input with the same 40%
budget as ``spi_mosi``. The path to ``spi_miso`` then has 40 - 16 - 16 = 8 ns,
and the framing flops' clear is checked for recovery and removal against
``spi_sclk``. The crossings list names it as asynchronous, with that reason.

Scan inputs in functional mode
------------------------------

After scan stitching, ``scan_in[3:0]`` reach the scan data pins of the chain
heads. The kit's scan flops check those pins whatever the scan enable holds,
so in ``func`` and ``bist`` the four inputs appeared with no input delay, and
the specification gives them no functional budget. They are now held at 0 by
case analysis in those two modes, with the reason written beside it. In
``shift`` they keep their 40% budget.

======================================  ==============  ==============
early run on the placed DEF             before          after
======================================  ==============  ==============
sdc                                     34 of 34        34 of 34
constrained                             24 of 26        26 of 26
exceptions                              3 of 3          3 of 3
verdict                                 FAIL            PARTIAL
======================================  ==============  ==============

The failing items were ``input_delay/func`` and ``input_delay/bist``, each
naming ``scan_in[0]`` to ``scan_in[3]``.

Crossings
---------

The crossings check on the placed DEF first found 207 unlisted crossings in
``func`` and ``bist`` and 148 in ``shift``. They now stand in eight entries of
``signoff/sundial_chip.toml``, each with its reason: the reset synchronizers,
the TAP's own clear, the two request toggles, the held command beside them,
the read response, the BIST result read by the TAP, the boundary cells'
capture of the pins and the EXTEST drive of the receivers. A ninth entry names
``spi_cs_n`` as asynchronous, as the interface specification calls it. The
check then passed 15 of 15 items. Six entries are taken on their reason alone
and are not verified by it.

Not checked here: slack, clock skew and the electrical limits, which need a
clock tree and a routed layout, and the multicycle path on the status pins,
which rests on the assertion in ``sd_status``.
