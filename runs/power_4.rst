Power 4: power report for the hand-off
======================================

The hand-off lists the chip's power at idle, at partial load and at full
load. ``make power-report`` writes it to doc/power_report.rst. It takes the
three bench windows of the power check (the activity that the simulator
dumps from the final netlist, scripts/checks.mk) and runs the same power
script on them, but with the hand-off SPEF at the typical corner
(``build/views/sundial_chip_typ.spef``) in place of the router's own
extraction. Each window is split into macros, pads and standard cells, and
the standard cells into clock network, sequential and combinational, as
the power tool groups them.

Results
-------

The table was made with ``make power-report`` in the clean clone of
release 1.0 (commit 3e3679d, runs/release_1.rst), on the same layout as
sign-off 6 and with the same activity. Power in mW, typical corner (1.2 V,
25 C):

===============  ============  ==============  ==============  ===================
..               idle          partial         full load       sign-off, full load
===============  ============  ==============  ==============  ===================
window, ns       25359..35739  423609..433989  423189..433589  423189..433589
total            6.089         40.043          85.716          85.605
macros           0.005         23.416          56.019          55.761
pads             3.969         4.023           4.057           4.052
standard cells   2.114         12.604          25.641          25.792
  clock network  1.670         6.379           11.205          10.699
  sequential     0.430         4.258           10.134          10.436
  combinational  0.015         1.967           4.303           4.657
===============  ============  ==============  ==============  ===================

::

  PASS power report idle/full: 8.2% of full-load standard-cell power (2.114 of 25.641 mW, at most 15%)
  PASS power report partial/full: 49.2% of full-load standard-cell power (12.604 of 25.641 mW, at most 50%)

Both ratios pass, and partial load is 0.8 points under its limit.

Router extraction against the hand-off SPEF
-------------------------------------------

Before commit 3e3679d the power check read no SPEF, because the flow writes
none into build/final, so scripts/power.tcl extracted in the router. That extraction
gives 60% of the switching power of the hand-off SPEF, while internal
power agrees within 0.3%. The report therefore reads the SPEF. The ratios
move up because most of the idle power is the ungated clock tree, which
drives long wires, so the added wire capacitance weighs more there. The
standard cells gain 33% at idle, 24% at partial load and 21% at full load.

=====================================  =================  ================  ==========
figure, full load unless named         router extraction  hand-off SPEF     sign-off
=====================================  =================  ================  ==========
standard cells                         21.148 mW          25.641 mW         25.792 mW
switching, all cells                   6.507 mW           10.860 mW         10.797 mW
internal, all cells                    74.674 mW          74.841 mW         74.793 mW
total                                  81.197 mW          85.716 mW         85.605 mW
idle / full (at most 15%)              7.5%               **8.2%**
partial / full (at most 50%)           48.0%              **49.2%**
=====================================  =================  ================  ==========

The first column is the power check of checks 3. Since commit 3e3679d the
power check reads the typical hand-off SPEF too, and in the release run
it gave the second column's ratios (runs/release_1.rst), which the README
now quotes.

Against the sign-off's figures
------------------------------

The full-load window is the sign-off's window to the nanosecond, and both
run at the typical corner, so what is left is how activity, parasitics and
groups are taken. Total power is 0.1% above the sign-off (85.716 against
85.605 mW), and the standard cells are 0.6% below it.

* The split inside the standard cells differs more than their sum. The
  clock network is 0.51 mW higher here, and sequential and combinational
  are 0.30 and 0.36 mW lower. The sign-off assigns cells to its groups in
  its own way, and its activity comes from its own run without cell delays,
  annotated on all 138,063 pins, while 61 pins have no activity from our
  dump.
* The macros are 0.26 mW higher here. The sign-off reads its own copy of
  the kit's typical SRAM Liberty, in which two arcs are marked
  combinational. We did not trace the difference further.
* Pads count the same cells in both: the 4 status output pads and the 55
  input pads. Supply, corner and filler pads and the bond pads draw
  nothing. They agree within 0.005 mW. A first report, at commit b8ce0c2,
  read 0.39 mW more in ``pad_status_3`` alone; its hand-off SPEF then still
  held the port nets, which sign-off leaves out, and the views have left
  them out since commit 04ac918.

Not checked
-----------

The activity comes from zero-delay simulation, so glitch power is left
out. Only the typical corner was run. The SRAM power rests on the kit's
typical Liberty.

::

  make power-report
  make power-report-fault
