Revision 1: the base layers with spare cells
============================================

Revision 1 adds 29 groups of spare cells and the revision ties to the
release 1.1 design (doc/plan.rst, Spare cells and Revision number). Its
only RTL change is ``sd_revision``, so it reads ID ``0x5D01`` and IDCODE
``0x15D47001`` as release 1.1 did. This layout is the base on which
revision 2 is made in metal alone, and ``make`` rebuilds it from
``rtl/revision1`` once the RTL carries revision 2's fix.

Runs
----

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at commit 27bd4eb with the base changes of this record's commit
(spares in 29 groups with a delay cell each, the ECO stage's setup target);
the uncommitted files that it read are the ones this commit adds. It took
22 minutes and wrote runs/signoff.csv anew::

  SIGNOFF PASS sundial_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  0 of 8 netlist checks failed
  FIGURE latency_cycles 9

Two earlier runs of the same day failed, and their causes are fixed here.
In the first, every tie-off net had the name of the tie cell that drives it.
Sign-off's netlist reader stops on a cell and a signal of one name, and its
parasitics reader lost those nets' loads, so equivalence, structure,
crossings, gate simulation, power, IR and parasitics failed. The nets are now
``spare_g<NN>_tie_<k>``. The second layout, with repairs that stopped at zero
slack, came out at +0.175 ns of setup; the tree and route steps now aim at
+0.3 ns and the ECO step repairs every end under +0.25 ns.

Base record
-----------

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
synthesized netlist         3ca6b2c66a8e5ef747acea9ddeb7c13c414a4f316bcb4caf1565c41a7c0a0311
routed DEF (the database)   66d6cada31763d3f9eeb2944f015562729df0cf4bb4189687aa4514afaa5063e
final netlist               45fe7b065b3954ecec4b09ec71f1bc625831d18a1fd0a763f5c053713b4b667f
GDS                         40ab97e5f425d6f558b357967e293f2f66c6ad7e65423802ee059430c056e316
==========================  ================================================================

The flow passes layouts between its steps as DEF, so the routed database
is build/final/sundial_chip.def. runs/base_1.sha256 holds the GDS checksum,
which ``make check-base`` compares.

Figures
-------

======  ================  ================  ================
mode    setup, slow       hold, fast        hold, slow
======  ================  ================  ================
func    +0.316 ns         +0.074 ns         +0.241 ns
shift   +1.856 ns         +0.074 ns         +0.241 ns
bist    +0.316 ns         +0.074 ns         +0.241 ns
======  ================  ================  ================

The worst setup path is a status output (``status[0]`` to ``status[3]``).

===============================  ==============================  ==============================
figure                           release 1.1                     revision 1
===============================  ==============================  ==============================
die                              3,115 um                        3,115 um
utilization entering placement   51.7%                           51.8% without the spares,
                                                                 51.9% with them
IR drop, VDD and VSS             0.872%, 0.870%                  0.879%, 0.867%
full-load power                  83.36 mW                        83.50 mW
idle / full, standard cells      6.3%                            7.1% (1.658 of 23.518 mW)
partial / full                   46.8%                           48.0% (11.278 of 23.518 mW)
clock-gate share                 97.4%                           97.4%
macro enables                    none in idle or masked banks    none in idle or masked banks
throughput, frame, latency       2,000 and 1,007, 1,040, 9       2,000 and 1,007, 1,040, 9
coverage, lines and branches     99.65%, 98.72%                  99.65%, 98.73%
mutants                          96.7%, 100% in control          96.7%, 100% in control
port skew on clk                 0.287 ns                        0.291 ns
===============================  ==============================  ==============================

Utilization with the spares adds their 8,051 um2 to the 650,372 um2 of cells
entering placement, over the core less the keep-out. The clock-gate share
leaves out the 29 free spare flops, whose clock pins are tied low.

Missed: the idle and partial ratios are within the specification's 15% and
50% but not within 0.3 points of release 1.1's. Three layouts of revision 1
with setup targets of 0, 0.15, 0.2 and 0.3 ns all gave 47.5% partial, so the
repair margin is not the cause. The power split by unit of the 30-group
layout put the extra partial-load power in the gated clock tree (+0.13 mW)
and the repair buffers (+0.10 mW), and the free-running tree grew by
0.03 mW; the final layout was not split by unit. This was not pursued
further.

Spares
------

``make spare-report`` on this layout: 29 groups, 551 spares and 174 tie-off
cells, 8,051 um2 (1.09% of the standard-cell area), 1.08% of the
standard-cell leakage at the typical corner, every logic cell within 841 um
of a group that holds each kind and 95% within 295 um. Every spare input is
on a tie-off net and every output is open (``SPARES PASS``).
``make spare-report-faults`` shows the report failing on a layout without
spares, on a miswired spare and on a distance bound that the layout misses.

Not checked here
----------------

The stricter antenna deck and the kit's extra DRC rules were not run on this
layout. The sign-off ran in the working tree, not in a fresh clone.
