Revision 2: the table refusal during BIST in metal
==================================================

Revision 2 refuses a skew-table access while a BIST starts or runs (review
row R23) and reads revision 2 in ``ID`` and the IDCODE. It is made on the
routed revision 1 base (runs/revision1_1.rst) by the ECO stage
flow/metal_eco.tcl with the change flow/revision2_change.tcl, and changes
no cell: it joins three spares, moves pins from one net to another and
routes the touched nets again on Metal2 to Metal5 with Metal1 pin access.

Gate-level change
-----------------

The RTL blocks a table access on ``table_lane_enabled | bist_busy |
bist_starting`` instead of the lane's enable alone, and each gate unit lets
a table access reach its macro on ``~bist_run`` instead of ``~bist_hold``.
On the base netlist:

==============================  ===================================================================
spare or pin                    change
==============================  ===================================================================
``spare_g00_nand3_1_0``         inputs from its tie-offs to ``_05528_`` (~lane enabled), ``net3329``
                                (~run) and ``_08818_`` (~start); output to ``eco2_table_blocked``
``spare_g00_inv_1_0``           ``eco2_table_blocked`` to ``eco2_table_open``
``_30140_/A``, ``_26769_/A2``,  from ``_05528_`` to ``eco2_table_open``: the refusal flag, the
``_26767_/B_N``                 immediate read and the table request
``_25501_/B`` (gate unit 0)     from ``_04258_`` (bist_hold) to ``u_core.u_mbist.run``
``spare_g19_inv_1_0``           input from its tie-off to ``net3329``, output to ``eco2_gate1_run``
``_25543_/B`` (gate unit 1)     from ``net422`` (bist_hold behind a buffer) to ``eco2_gate1_run``
revision bits 0, 1, 8, 9        each bit's net moved to the open tie cell beside its driver, so
                                that ID reads ``0x5D02`` and IDCODE ``0x25D47001``
==============================  ===================================================================

The group 0 spares lie 92 and 6 um from the pins they join, and the
group 19 inverter 112 um. The stage routed 16 nets again (build/rev2/eco/
change.txt lists them) and found no antenna violation and no router marker.

Equivalence
-----------

``make equiv-rev2`` proves the ECO netlist equal to the revision 2 RTL, and
sign-off's equiv and rtl checks prove the final netlist equal to revision
2's synthesized netlist and RTL (below). A trial with gate unit 1's OR2 left
on ``bist_hold`` gave an undecided result, not a pass.

Testbench
---------

``+test=bist_table`` passes on the revision 2 RTL, and sign-off's gate
simulation runs it on revision 2's synthesized and final netlists, and
``make bench-netlist`` passes it on revision 2's final netlist too. On
revision 1's final netlist (``make bench-netlist
BENCH_NETLIST=build/final/sundial_chip.v BENCH_RUN=bist_table``) it fails
with 37 failures: ID reads ``0x5D01``, table accesses in the middle of a
BIST set no ``TABLE_REFUSED`` and reads return the engine's ``0xFFFF``, the
start sweep finds an access at offset -1 neither carried out nor refused,
and the end sweep finds writes dropped without a flag.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in the working
tree at commit 84b5c3a in 26 minutes. It synthesized the base from
``rtl/revision1`` (the same netlist, 3ca6b2c6...), found the base's GDS
equal to runs/base_1.sha256, made the fix and its GDS and views, and wrote
runs/signoff.csv anew::

  base GDS equals its record: 40ab97e5f425d6f558b357967e293f2f66c6ad7e65423802ee059430c056e316
  PASS  frozen       10 of 10 items passed, 159 s
  SIGNOFF PASS sundial_chip: 30 passed; not applicable: rebuilt, levels, faults, record
  0 of 8 netlist checks failed
  FIGURE latency_cycles 9

The frozen check keeps placement, base layers (fill included), clock tree,
pins, pin order and outline, and the TopMetal layers, which it holds
unchanged. Its figures: cells_added 0, cells_removed 4, cells_resized 0,
cells_moved 0, nets_rerouted 17. The four cells counted as removed are the
tie cells that drove revision bits 0, 1, 8 and 9 and now stand open; they
are in place, as placement and base layers show. The router also moved the
wires of one net next to a used spare, which makes 17 nets against the 16
the stage routed.

======  ================  ================  ================
mode    setup, slow       hold, fast        hold, slow
======  ================  ================  ================
func    +0.316 ns         +0.074 ns         +0.242 ns
shift   +1.856 ns         +0.074 ns         +0.241 ns
bist    +0.316 ns         +0.074 ns         +0.242 ns
======  ================  ================  ================

The worst setup path is ``status[3]`` (+0.316 ns, as in revision 1), and the
worst register path is the new one from ``u_mbist.run`` through the spares to
``response_data[6]`` (+0.333 ns). IR drop 0.879% on VDD and 0.867% on VSS,
full-load power 83.50 mW, idle 7.1% and partial 48.0% of full-load
standard-cell power (1.660 and 11.280 of 23.518 mW), clock-gate share 97.4%,
no macro enabled in idle or in the masked banks, port skew 0.291 ns,
coverage 99.65% and 98.73%, mutants 96.7% and 100% in control logic. The
boundary-scan and BIST runs on the final netlist read IDCODE ``25d47001``
from the BSDL, the X check found no unknown control pin, and
``make check-views`` read the views back at the three corners, 0 failures, 99 port slacks within tolerance.

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
revision 2 synthesized      f63f4a5216c825d4c1f0f08f9ef5232c4ba6fe9457b813f0db16977c99f7f4f6
revision 2 DEF              74d667522d05325db93b527df7036abcdf8ae52571324e8b6f293cda2feaf5db
revision 2 GDS              f002e2f1e8c1892a09d9e501d98d2d52608ec8ef068caf4543583cbf131bf5ae
==========================  ================================================================

``make spare-report SPARE_DEF=build/rev2/final/sundial_chip.def``: 3 used
spares (``spare_g00_nand3_1_0``, ``spare_g00_inv_1_0``,
``spare_g19_inv_1_0``), 548 free, every group still with every kind.

Fresh clone and release
-----------------------

In a fresh clone of commit 6c42474 with an empty build folder,
``make signoff SIGNOFF_JOBS=8`` rebuilt the base from committed files, with
the same GDS checksum as runs/base_1.sha256, made the fix and gave the same
revision 2 GDS (f002e2f1...) as the working tree. The release run followed
in the same clone::

  make signoff (34 minutes):
  base GDS equals its record: 40ab97e5f425d6f558b357967e293f2f66c6ad7e65423802ee059430c056e316
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS sundial_chip: 30 passed; not applicable: lock, rebuilt, levels, faults
  0 of 8 netlist checks failed
  FIGURE latency_cycles 9

  signoff run signoff/sundial_chip.toml -j 8 --release (23 minutes):
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS sundial_chip: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in a clone, which has no copy of the locked
limits; the working-tree runs and CI compare them.

Not run
-------

The kit's extra DRC rules and the stricter antenna deck were not run on
either revision. Revision 1's own sign-off ran in the working tree, not in a
fresh clone; the fresh clone's base build matched its checksum.
