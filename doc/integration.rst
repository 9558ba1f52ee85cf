Sundial-TGH integration notes
=============================

Sundial-TGH is one IHP SG13G2 die of 3,115 x 3,115 um with 77 bond pads in
its pad ring. It takes two photon-event lanes from the SPAD line
sensor on the sensor's forwarded 100 MHz clock, answers a host over SPI, and
has an IEEE 1149.1 TAP for boundary scan and memory BIST. This note says
what the board, the sensor and the tester must give the chip, and which views
the chip is handed over with. The pins and their behaviour are in the
interface document, and every pad with its place is in doc/pads.rst.

Supplies
--------

========  ================  ====================================================
supply    nominal           pads
========  ================  ====================================================
VDD       1.2 V (core)      five, one or two on every side
VSS       0 V (core)        five, one or two on every side
IOVDD     3.3 V (pad ring)  three, on the west, south and east sides
IOVSS     0 V (pad ring)    three, on the west, south and east sides
========  ================  ====================================================

The timing is signed off from 1.08 V at 125 C to 1.32 V at -40 C on VDD,
with the pad ring from 3.0 V to 3.6 V. At full load the chip draws 83.4 mW at
the typical corner, of which the eleven SRAMs take 55.8 mW and the pads
4.1 mW. The static drop on each core rail stays under 0.9% with all ten core
supply pads bonded (release 1.1). The core is one power domain. Events, SPI
and the TAP must stay idle until VDD is up and ``rst_n`` has been low. No
power-up sequence between VDD and IOVDD has been analysed for this chip.

Clock and resets
----------------

``clk`` is the sensor's forwarded clock at 100 MHz. It must run during
``rst_n`` low, because the ``clk`` domain's reset is released through a
synchronizer, and after ``rst_n`` rises the chip clears both histogram
buffers (1,024 cycles) before it sets ``READY``. The host should therefore:

#. hold ``rst_n`` and ``trst_n`` low while the supplies come up and ``clk``
   starts,
#. release ``rst_n`` (it may rise at any time, since it is synchronized),
#. poll ``READY`` over SPI before it enables a lane or starts a frame,
#. release ``trst_n`` or clock ``tms`` high for five ``tck`` cycles before it
   uses the TAP.

``spi_sclk`` runs at up to 25 MHz and ``tck`` at up to 20 MHz. Both are
asynchronous to ``clk``.

Board loads and port budgets
----------------------------

The chip is timed with every input driven as by a 4x buffer and every
output loaded with 10 pF, except ``spi_miso`` and ``tdo`` at 9.5 pF, which is
the most that the tri-state pads are characterized for. Budgets count from
the clock at its pin.

===============  ======  ===============================================  =================
ports            mode    budget at the pin                                signed off with
===============  ======  ===============================================  =================
``ev0_*``,       func    valid from 1.0 ns to 4.5 ns after ``clk`` rises  release 1.1
``ev1_*``
``status[3:0]``  func    valid 8 ns after ``clk`` rises, into 10 pF,      +0.417 ns setup
                         updated every other cycle
``spi_*`` in     func    0 to 40% of the SCLK period                      release 1.1
``spi_miso``     all     0 to 40% of the SCLK period, into 9.5 pF         release 1.1
``tms`` ``tdi``  all     0 to 25% of the TCK period                       release 1.1
``tdo``          all     0 to 25% of the TCK period, into 9.5 pF          release 1.1
scan pins,       shift   0 to 40% of the 40 ns period each way            +1.856 ns setup
events, status
===============  ======  ===============================================  =================

Test
----

Scan. With ``test_mode`` at 1 every clock gate is open and the resets of the
``clk`` domain are held off. Four chains of 1,603, 1,603, 1,603 and 1,604
flops run from ``scan_in[i]`` to ``status[i]`` and shift on ``clk`` at up to
25 MHz while ``scan_en`` is 1, so a load and unload takes 1,604 cycles, or
64 us at 25 MHz. A capture cycle runs with ``scan_en`` at 0. The TAP and the
boundary cells are off the chains.

Boundary scan. The TAP has a 4-bit instruction register with EXTEST
(``0000``), IDCODE (``0001``, ``0x55D47001`` in revisions 5 and 6,
``0x45D47001`` in revision 4, ``0x35D47001`` in revision 3, ``0x25D47001``
in revision 2 and ``0x15D47001`` in revision 1), SAMPLE/PRELOAD (``0010``),
MBIST (``1000``) and BYPASS (``1111`` and every other code). The boundary
register has 41 cells, one on each of the 40 event pins and an observe-only
cell on ``clk``, and is described in the interface document and in the BSDL
file doc/sundial_chip.bsdl, which gives revision 5's IDCODE, also revision
6's. A board test of revision 1 to 4 parts takes the same file with the
version field 1 to 4. The boundary-scan simulation of the final netlist
takes its register order, opcodes and IDCODE from that file
(runs/tap_1.rst). EXTEST and SAMPLE/PRELOAD must run with ``test_mode`` at
0.

Memory BIST. The tester disables both lanes, shifts a 1 into bit 0 of the
MBIST register and passes Update-DR. A March C- test then runs on all eleven
SRAMs in parallel at the ``clk`` rate, and ``BIST_BUSY`` stays 1 for 10,251
cycles (102.5 us at 100 MHz, 92.3 us on the 111 MHz grade), after which
Capture-DR loads ``DONE``, ``PASS`` and one failure bit a macro. The tester
polls until ``DONE`` reads 1 and takes the result from that capture. The
SRAM contents are lost, so the host must reset the ``clk`` domain
afterwards.

Views
-----

``make views`` writes these into build/views:

==============================  ===================================================
file                            use
==============================  ===================================================
``sundial_chip.gds``            the sealed and filled layout, for the mask order
``sundial_chip.lef``            abstract with the pad pins and obstructions, for
                                package and system floorplanning
``sundial_chip_CORNER.lib``     timing model at slow, typical and fast, for timing
                                against the board and the sensor
``sundial_chip_CORNER.spef``    parasitics of the routed layout at each corner
``sundial_chip.v``              the final netlist, for gate-level simulation
``sundial_chip_MODE.sdc``       the constraints of ``func``, ``shift`` and ``bist``
==============================  ===================================================

The timing models leave out the constraints' path exceptions with
``-through`` or ``-to``, so they time the status outputs as one-cycle paths.
A board-level check must give the status ports the same two-cycle
multicycle path as the chip's own constraints.

Revisions and later metal fixes
-------------------------------

Revision 6 is the release of every part. Revisions 2 to 5 each differ from
the one before only in Metal1 to Metal5 and their vias, on the same base
layers, and revision 6 from revision 5 only in TopVia2 and TopMetal2:

========  ==========  ==============  ==================================================
revision  ``ID``      IDCODE          what it changes
========  ==========  ==============  ==================================================
1         ``0x5D01``  ``0x15D47001``  the base of the 100 MHz part
2         ``0x5D02``  ``0x25D47001``  a skew-table access while a BIST starts or runs is
                                      refused with ``FLAGS.TABLE_REFUSED``; the base of
                                      the 111 MHz grade and of the compact part
3         ``0x5D03``  ``0x35D47001``  a ``SPECTRUM`` part 0 read while a BIST starts or
                                      runs is refused with ``FLAGS.TABLE_REFUSED``; a
                                      lane-enabling ``CTRL`` write refuses a BIST request
                                      taken in the same cycle; ``rst_n`` and ``trst_n``
                                      take effect at a ``clk`` edge
4         ``0x5D04``  ``0x45D47001``  a frame swap request waits while a BIST starts or
                                      runs; ``DONE`` rises one cycle after ``BUSY`` falls
                                      and ``PASS`` and the failing-macro bits load
5         ``0x5D05``  ``0x55D47001``  ``READY`` stays 0 from the second cycle of a BIST
                                      until the next reset of the ``clk`` domain, also in
                                      the cycle between ``BUSY`` falling and ``DONE``
                                      rising
6         ``0x5D05``  ``0x55D47001``  the core ring's inner loop moves its two TopMetal2
                                      sides 2 um toward the core, so that the loops stand
                                      5 um apart on TopMetal2 (the kit's TM2.bR); no
                                      change that a pin or register shows
========  ==========  ==============  ==================================================

Host software tells the revisions apart by the low byte of ``ID`` or by the
IDCODE version field. With revision 5 or 6 it needs no rule beyond the
interface document, and it need not tell them apart: revision 6 reads as
revision 5, and a board or tester that must know which masks a part was made
with takes it from the package marking. With revision 4 it keeps both lanes
disabled and makes no further BIST request from a BIST request until it has
reset the ``clk`` domain, because ``READY`` reads 1 for one cycle after
every run that ends by itself: a reference event on an enabled lane in that
cycle is counted in ``CNT_REF``, and a request taken at the next edge starts
a second run instead of being refused. With revision 3 it also keeps
``FRAME_LEN`` at 0 and writes no ``SWAP`` while a BIST may start or runs,
and takes the BIST result from a second capture after the one that shows
``DONE``. With revision 2 it must also not read the spectrum store while a
BIST may start or runs, must not enable a lane while a BIST request may be
taken, must not reset the TAP while a request it made may still be taken,
and rewrites the skew tables after an ``rst_n`` that met a table write. With
revision 1 it must also not access a table while ``STATUS.BIST_BUSY`` is 1
(interface, Revisions). Nothing readable tells the three parts apart, since
each carries the same revision (see the parts below).

A later fix is made the same way, on the routed base:

1. Write the change as a Tcl file like flow/revision5_change.tcl. It finds
   the base's nets from named registers and macro pins, or names them per
   part and checks each one's driver and each rewired pin's net,
   takes the nearest free spare of each kind (``take_spare``) and joins pins
   (``join_pin``). ``swap_revision_bit`` moves a revision bit's net to the
   open tie cell beside it.
2. Run flow/metal_eco.tcl on the released layout's DEF with that file
   (``ECO_CHANGE``), as flow/revision5.mk does for each part. It routes only the touched nets, proves that no cell was
   added, removed, moved or resized, and fails on a timing or limit miss.
3. Sign off with a ``[frozen]`` table whose start is the released layout's
   DEF (revision 6's), keeping placement, base layers, clock tree, pins, pin
   order and outline, with ``layers`` naming the layers that the fix must
   leave as they are (the TopMetal layers and their vias for a fix in
   Metal1 to Metal5), and with files.synth the fixed RTL synthesized anew.
   Revision 6's table (signoff/sundial_chip.toml) is the pattern for a fix
   of the top metal alone.

``make spare-report`` (with ``PART``) lists the spares that the fixes used
and those left, by kind and group. Revision 3 used 15 spares on the 100 MHz
part (after revision 2's three) and 14 on the grade and on the compact part
(runs/eco_3.rst), revision 4 four more on each part, among them one
scan flop (runs/eco_4.rst), and revision 5 an AND2 and an inverter on each
part (runs/eco_5.rst). After them, the nearest free OR2 on the grade and the nearest
free BUF4 on the compact part lie farther than the plan's bound for 5% of
the logic (370 and 402 um against 350 um), so a later fix that needs one of
those kinds there takes it from a farther group.

Open items
----------

* Hold is met by +0.072 ns at the fast corner in every mode, and setup by
  +0.299 ns at the slow corner (revision 5, runs/eco_5.rst; revision 6
  changes no signal wire, runs/eco_6.rst).
* The kit's extra DRC rules and a stricter copy of its antenna deck passed
  on each part's revision 3 layout, run apart from its sign-off in a fresh
  clone (runs/eco_3.rst, Fresh clones). On revision 4 the antenna deck
  passed on every part and the extra rules on the 100 MHz part
  (runs/eco_4.rst). On revision 5 the antenna deck passed on every part;
  the extra rules were not run (runs/eco_5.rst). On revision 6 the extra
  rules passed on every part, and so did the project's TM2.bR check, which
  the kit's deck does not make (runs/eco_6.rst).
* The clock's mean arrival at the slow corner is 2.525 ns in sign-off. The
  timing models carry it, so a board-level check needs nothing more.

The 111 MHz grade
-----------------

The 111 MHz grade is a drop-in part for a sensor that forwards a 111 MHz
clock: the same die, pad ring, bond order and pin shapes, and the same
function and register map (revision 6). A board takes it with the same
package, supplies and bonding. What differs is the timing at the pins
(interface, Speed grades), signed off for the grade on its own layout:

===============  ======  ===============================================  ===============
ports            mode    budget at the pin                                worst slack
===============  ======  ===============================================  ===============
``ev0_*``,       func    valid from 0.9 ns to 4.1 ns after ``clk`` rises  +1.518 ns setup,
``ev1_*``                                                                 +1.042 ns hold
``status[3:0]``  func    valid 8 ns after ``clk`` rises, into 10 pF,      +0.500 ns setup
                         updated every other cycle, so the receiver
                         has 10 ns of the 18 ns between updates
``spi_*``        all     as the 100 MHz part                              +1.845 ns setup,
                                                                          +0.135 ns hold
TAP pins         all     as the 100 MHz part                              +3.987 ns setup,
                                                                          +0.395 ns hold
scan pins,       shift   as the 100 MHz part (25 MHz)                     +14.355 ns setup,
events, status                                                            +0.142 ns hold
===============  ======  ===============================================  ===============

Every figure is from the grade's sign-off at its worst corner. The core
draws more at 111 MHz: the grade's full-load power and drop are in
doc/grade111/power_report.rst and doc/grade111/ir_report.rst, and its pad
list, doc/grade111/pads.rst, equals doc/pads.rst line for line.

Nothing readable at the pins tells the grades apart, since ``ID`` and the
IDCODE are revision 5's in both (revision 6 reads as revision 5). A board
tells them by the package marking and ordering code of the part it is built
with. A tester tells them by the part number it is given: each grade has its
own scan patterns, because the chains are stitched by placement and so
differ in order between the two layouts, and the grade's test program runs
its functional and BIST tests with ``clk`` at 9.0 ns. The 100 MHz part is
not specified at 9.0 ns.

The compact part
----------------

The compact part is the 100 MHz part on a smaller die, for a lower cost per
die: the same RTL (revision 2's base, revisions 3 and 4 in metal), function,
register map, constraints and pad
order, on a die of 2,783 x 2,783 um (7.75 mm2 against 9.70 mm2). Its pads
sit closer together, so it needs its own package or lead frame and its own
bond diagram, and a board built for the 100 MHz part's package does not take
it unchanged. Its pad list with the bond pad coordinates is
doc/compact/pads.rst.

=================  ================  ================  ===========================
item               100 MHz part      compact part      what a package must give
=================  ================  ================  ===========================
die                3,115 um square   2,783 um square   a cavity or paddle for the
                                                       smaller die
bond pads          70 x 70 um        70 x 70 um        the same wire and ball size
bond pad pitch,    98 to 99 um       85 to 86 um       fingers at the pitch of each
west (lane 0)                                          side, in the sensor's bond
                                                       order
south (lane 1)     102 to 103 um     88 to 89 um
east               93 um, 191 um     84 um, 14 um      the tightest bonding, on the
                   past the keep-    between pads      host and test side
                   out
north              supplies only     supplies only
=================  ================  ================  ===========================

The pad order of every side is the 100 MHz part's. On the east side the 22
pads from ``iovss_e0`` to ``trst_n`` stand at an 84 um pitch, and ``tdo``
and ``trst_n`` now sit beside the process monitor's keep-out; their wires
reach the core south of it, and no wire enters it. The sensor's bond order
on the west and south sides is kept, so the sensor die is bonded in the same
sequence over a shorter row.

The compact part was signed off on its own layout:

===============  ======  ===============================================  ==========================
ports            mode    budget at the pin                                worst slack
===============  ======  ===============================================  ==========================
``ev0_*``,       func    valid from 1.0 ns to 4.5 ns after ``clk`` rises  +1.965 ns setup,
``ev1_*``                                                                 +1.132 ns hold
``status[3:0]``  func    valid 8 ns after ``clk`` rises, into 10 pF,      +0.181 ns setup
                         updated every other cycle
``spi_*``        all     as the 100 MHz part                              +1.860 ns setup,
                                                                          +0.207 ns hold
TAP pins         all     as the 100 MHz part                              +3.794 ns setup,
                                                                          +0.704 ns hold
scan pins,       shift   as the 100 MHz part (25 MHz)                     +13.147 ns setup,
events, status                                                            +0.132 ns hold
===============  ======  ===============================================  ==========================

The status outputs keep less margin than on the 100 MHz part (+0.417 ns),
because the compact part's clock tree is deeper and its status registers
had to be clocked earlier and placed beside their pads (doc/plan.rst, The
compact part). Full-load power is 83.3 mW at the typical corner, as on the
100 MHz part, and the static drop on each core rail is 0.75%
(doc/compact/power_report.rst, doc/compact/ir_report.rst).

``ID`` and the IDCODE are revision 5's on both parts (revision 6 reads as
revision 5), so nothing readable at the pins tells them apart. A board tells
them by the package and its marking. A tester tells them by the part number
it is given, since the scan chains are stitched by placement and differ in
order between the two layouts, so each part has its own scan patterns.
