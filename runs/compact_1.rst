Compact part 1: from the first placement to a routed layout
===========================================================

The compact part's floorplan (doc/plan.rst, The compact part) was placed as
planned, with the 100 MHz part's flow, in ``build/compact`` (``make
PART=compact place``). Each run below changed one cause that the run before
showed, judged at placement, after the tree or at global route. All runs
used 8 threads.

======  =====================================  ==========  ============  ===============================
run     change                                 stage       setup, slow   result
======  =====================================  ==========  ============  ===============================
1       floorplan as planned                   placement   +1.499 ns     104 tracks over capacity on 100
                                                           (ideal)       gcell edges, 63 of them in bank
                                                                         1's channel
2       1, placed for routability              placement   +1.464 ns     805 tracks on 734 edges, 293
                                                                         edges short of tracks; dropped
3       1, Metal3 at 0.3 for the router        tree        +0.169 ns     13 tracks at placement, none
                                                                         short; status registers at
                                                                         2.442 ns, over 2.35 ns
4       3, status clock four levels up         global      -0.363 ns     stopped under the route step's
                                               route                     floor of -0.3 ns
5       4, tree repair at 0.6 ns               ECO         +0.093 ns     routed, 0 router markers; the
                                                                         status outputs under +0.10 ns
6       5, status registers at their pads      ECO         +0.178 ns     routed, 0 router markers, hold
                                                                         +0.072 ns
7       6, denser device fill                  sign-off    +0.181 ns     ``SIGNOFF PASS``, hold
                                                                         +0.067 ns
======  =====================================  ==========  ============  ===============================

Run 7 is the compact part's layout, signed off as recorded in
runs/signoff.csv (rows of ``sundial_chip_compact``).

Bank 1's channel
----------------

The first placement put the register file's frame settings and two fitter
lanes into and beside bank 1's channel, the lower one of the east column,
whose east mouth faces the east band and whose west mouth faces the spine.
``make PART=compact channel-report`` counts the signals that leave each
channel by the mouth they head for, against the horizontal tracks of a
mouth (Metal3 and Metal5 over the channel's height, less the router's
adjustments)::

  channel   height   cells   nets out   west mouth   east mouth   tracks a mouth   fullest mouth
  bank1     117.4 um   1932       612         267          345           377           91%      (run 1)
  bank1     117.4 um   1890       595         260          335           433           77%      (run 6)

The other channels stay under 50%. The router holds back half of Metal3 to
speed up detailed routing, which the 100 MHz part can afford. Placing for
routability (run 2) spread the cells but moved more of the register file
into the strip under the array, and the overflow grew eightfold. Giving the
router 0.3 of Metal3 instead (``ROUTE_METAL3_ADJUSTMENT``, run 3) took the
same placement's global route from 104 tracks to 2, and the placement that
the setting then gave to 13. After the tree the route step's global route
ends with 48 gcell edges over the adjusted capacity by 50 tracks, all of
them with free tracks, so no edge is short of real tracks, and detailed
routing ended with no marker::

  [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 50 tracks; all have free tracks.
  Total          3148253        431543           13.71%             2 /  3 / 50

Status clock and the status registers
-------------------------------------

The tree came out deeper than on the 100 MHz part, since the fitter lanes'
gates sit in the east band up to 2 mm from the clock entry, and the tree
step stopped on the status budget::

  CLOCK status registers at 2.442 ns, capture flops at 2.751 ns, slow corner
  FLOW-ERROR: status clock at 2.442 ns against the capture flops' 2.751 ns

Hanging the status registers' buffer four buffers above their leaves
instead of three (``CTS_STATUS_EARLY_LEVELS``) brought them to 2.319 ns,
0.432 ns before the capture flops, inside the step's 0.45 ns. Routed, the
status outputs then had +0.093 ns at the slow corner, because the placer
had left the registers up to 570 um south of their pads. Run 6 puts each
register just inside the core level with its pad
(``PLACE_STATUS_AT_PADS``). The whole tree came out 0.24 ns shallower as
well, which we did not trace further::

  CLOCK status registers at 2.077 ns, capture flops at 2.514 ns, slow corner

and the status outputs gained 0.085 ns.

Global route setup
------------------

With the tree repaired to 0.3 ns, as on the 100 MHz part, global routing
read the register file's read multiplexer 0.5 ns slower than the tree
step's estimate, where small gates drive long wires across the spread
register file::

  1.06    8.81 ^ _31255_/Y (sg13g2_a22oi_1)      0.10 pF, 1.29 ns slew
  1.82   10.63 v _31256_/Y (sg13g2_nand4_1)      0.09 pF, 1.68 ns slew
         12.36 v u_core.u_regs.response_data[7]$_DFFE_PP0P_/D
         -0.36   slack (VIOLATED)

The tree step's setup repair at 0.6 ns, as on the 111 MHz grade
(``CTS_SETUP_MARGIN``), gave +0.143 ns at global route in run 5 and
+0.053 ns in run 6, and the route step's repairs took it to +0.338 ns.

=============================  ==========  ==========
figure (slow corner)           run 5       run 6
=============================  ==========  ==========
tree step, setup               +0.295 ns   +0.389 ns
global route, setup            +0.143 ns   +0.053 ns
after the route step's repair  +0.206 ns   +0.338 ns
ECO, func setup                +0.093 ns   +0.178 ns
ECO, fast hold                 +0.060 ns   +0.072 ns
cells after the ECO            752,261     745,016 um2
=============================  ==========  ==========

Sign-off
--------

The first sign-off of run 6 (``make PART=compact SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record signoff``) passed 28 checks and failed ``drc`` on the
device fill::

  fail rule/GFil.d: 267 of 'Min. GatPoly:filler space to Activ, ... is 1.1 um' at (1390.70, 2746.20) ...
  fail rule/GFil.g: 1 of 'Min. global GatPoly density [%]: 15.00.'

The fill tiles are laid out from the edge of each free area, and on the
2,783 um die the top row of tiles ended 0.2 um under the seal ring's Activ,
which put their GatPoly 0.8 um from it. And with the core full of cells, fill
only goes into the ring between the seal ring and the core: the die read
11.7% GatPoly from the cells and macros and 13.4% with fill, against 15%. The
compact part's fill (``FILL_DEVICE_PATTERN``, ``FILL_SEAL_CLEARANCE``) keeps
the device fill 1 um inside the seal ring and uses a checkerboard tile with
two 4 um GatPoly squares and two 3.8 um Activ squares, each 1.1 um from the
other layer. The die then reads 15.2% GatPoly and 36.8% Activ (own count of
the merged layers in the GDS), and the other parts keep their tile.

The second sign-off of the same layout with the new fill gave ``SIGNOFF PASS
sundial_chip_compact: 29 passed``, and the project's own checks 0 of 8
failed, latency 9 cycles. Its GDS checksum, 25be2ef6..., is recorded in
runs/compact_1.sha256. Worst path of each class at the slow corner on
sign-off's parasitics (``make PART=compact path-classes``)::

  clock_gate_enables          0.762 ns  u_core.u_regs.address[2] -> u_core.u_regs.u_frame.u_settings_gate.u_cell/GATE
  response_data               0.747 ns  u_core.u_regs.address[0] -> u_core.u_regs.response_data[4]
  correct_time_to_out_bin     0.780 ns  u_core.u_gate1.correct_time[5] -> u_core.u_gate1.out_bin[4]
  skew_table_read             0.799 ns  u_core.u_gate0.u_skew.u_macro/A_DOUT[0] -> u_core.u_gate0.correct_time[11]
  bank_read_to_bist           1.340 ns  u_core.u_bank2.u_buf1.u_macro/B_DOUT[2] -> u_core.u_bank2.u_bist.check_data[34]
  status_outputs              0.181 ns  u_core.u_status.status_q[3] -> status[3]
  event_inputs                1.965 ns  ev1_ref -> u_core.u_rx1.ev_ref
  fmax_register_to_register 108.1 MHz (period 10.00 ns less 0.747 ns)

Release 1.4 in fresh clones
---------------------------

Each part was rebuilt in a fresh clone with an empty build folder and an
empty home, at 5 jobs, the three side by side:

=================================  ==========  ===============================  =================================
command                            clone of    GDS                              verdict
=================================  ==========  ===============================  =================================
``make signoff``                   44205de     base 40ab97e5..., revision 2     ``SIGNOFF PASS sundial_chip``, 30
                                               f002e2f1..., both as recorded    passed, record 25 of 25, own
                                                                                checks 0 of 8 failed, latency 9;
                                                                                52 min
``make signoff-111``               44205de     9146f23c..., as recorded         ``SIGNOFF PASS sundial_chip_111``,
                                                                                29 passed, record 25 of 25, own
                                                                                checks 0 of 8 failed; the 100
                                                                                MHz part's views
                                                                                built and pad lists, 65 LEF pins
                                                                                and outline equal; 64 min
``make signoff-compact``           21b8c70     25be2ef6..., as recorded         ``SIGNOFF PASS
                                                                                sundial_chip_compact``, 29
                                                                                passed, record 25 of 25, own
                                                                                checks 0 of 8 failed, latency 9;
                                                                                48 min
release run of the compact part    21b8c70     the same                         ``SIGNOFF PASS
                                                                                sundial_chip_compact``, 29
                                                                                passed, record 25 of 25
=================================  ==========  ===============================  =================================

21b8c70 adds only documents and the compact part's rows of runs/signoff.csv
to 44205de, so the layouts are the same. The grade's clone also matched its
record, 25 of 25 items, against its rows of release 1.3.

On the working tree's compact layout, ``make PART=compact drc-extra`` passed
3 of 3 items with the kit's extra rules (2,087 s), and ``make PART=compact
antenna-strict`` found no marker in 31 rules (23 min). The release run is
``signoff run signoff/sundial_chip_compact.toml --release``, in the same
clone after ``make signoff-compact``.

Not done here
-------------

No placement region or partial blockage was tried: runs 3 to 6 routed and
timed without one. The fitter lanes stay in the east band and the frame
settings in the strip, as placement left them.

``make check-views-faults`` was not run on the compact part: its planted
fault moves ``status[3]`` to the 3.1 mm die's coordinates of the
``spi_sclk`` bond pad, which lie elsewhere on the compact die, so the case
does not apply there as written. The check itself ran on the compact part's
views at all three corners and passed.
