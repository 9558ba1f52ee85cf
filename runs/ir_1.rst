IR 1: static drop of the core rails at full load
================================================

The core grid on TopMetal1 and TopMetal2 is fed from a core ring joined to
five VDD and five VSS pads, one or two on each side (doc/plan.rst,
Floorplan). The sign-off solves each core rail statically at 1.2 V with the
instance power of the full-load window (81.6 mW, the total less the pads)
and ideal supplies at the rail's five pin shapes on Metal5, which sit on the
pads' bond pads. ``make ir-report`` reads its output folder and writes
doc/ir_report.rst, doc/ir_vdd.png and doc/ir_vss.png. It runs after
``make signoff`` and fails when those files are missing.

The sign-off leaves two files per rail:

* ``RAIL.voltage.csv`` gives the voltage at the supply terminal of every
  instance, with its layer and place (224,612 terminals on VDD, 224,601 on
  VSS, most of them fillers).
* ``RAIL.current.csv`` gives the current in every resistor of the grid
  model between two nodes (350,708 on VDD), without its direction.

Neither file names a pad. We take the rail's pin shapes from the PINS
section of the final DEF, name each after the bond pad under it, and add
up the current of the segments that cross the edge of each shape. The sums
come to 67.96 mA per rail, which is the 81.55 mW of core power at 1.2 V,
so no path into the grid was missed.

Results
-------

The tables were made at commit f9a3b58 with ``make ir-report``, from the
IR files of the sign-off of the final layout (runs/signoff_5.rst).

====  ==========  ======  =========  ==============  =================================
rail  worst drop  share   mean drop  at (x, y) um    terminal of
====  ==========  ======  =========  ==============  =================================
VDD   10.75 mV    0.896%  7.23 mV    1114.6, 2187.8  ``u_core.u_bank2.u_buf1.u_macro``
VSS   10.83 mV    0.902%  6.48 mV    1628.2, 1844.3  ``_32701_``
====  ==========  ======  =========  ==============  =================================

Both rails pass the limit of 1.6% at full load, which is the requirement
of 2% at 1.25 times full-load power divided by 1.25, since a static drop
scales with the current. At 1.25 times full load the worse rail would drop
1.13%. The worst drop and its terminal match the sign-off's report::

  drop/VDD pass 0.896 % (at most 1.6), 10.8 mV at u_core.u_bank2.u_buf1.u_macro (1114.59, 2187.78)
  drop/VSS pass 0.90225 % (at most 1.6), 10.8 mV at _32701_ (1628.24, 1844.31)

==========  ========  =====  ==========  ========  =====
VDD pad     current   share  VSS pad     current   share
==========  ========  =====  ==========  ========  =====
pad_vdd_w0  23.71 mA  34.9%  pad_vss_w0  23.51 mA  34.6%
pad_vdd_e0  20.90 mA  30.7%  pad_vss_e0  23.17 mA  34.1%
pad_vdd_s0  13.77 mA  20.3%  pad_vss_s0  13.99 mA  20.6%
pad_vdd_n0  8.08 mA   11.9%  pad_vss_n1  5.78 mA   8.5%
pad_vdd_n1  1.51 mA   2.2%   pad_vss_n0  1.52 mA   2.2%
==========  ========  =====  ==========  ========  =====

.. image:: ../doc/ir_vdd.png

.. image:: ../doc/ir_vss.png

The maps show the worst drop in each square of about 10 um. Grey means
that no supply terminal lies there, which is the case over most of every
macro, whose supply pins sit at its edges. The black squares are the
rail's pin shapes and the cross marks the worst terminal. The drop is
highest in the bank channels between the macro pairs and along the spine
between the two pair columns, in the middle of the core. The east and west
pads carry about two thirds of the current, and one of the two north pads
of each rail only 2%.

Not checked
-----------

The analysis is static, with ideal supplies at the pads' pin shapes, so
bond wires, package and dynamic drop are left out, and the 1.25 times
full-load point is only scaled. The pads' own current and the IO rails
(IOVDD, IOVSS) are not analysed. The segment currents were not compared
with any electromigration rule (the largest is 12.7 mA on VDD, in the
sign-off's log).

::

  make ir-report
  make ir-report-fault
