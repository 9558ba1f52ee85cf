Sundial-TGH design plan
=======================

Sundial-TGH sits beside a 256-column SPAD line sensor in a handheld Raman
spectrometer. The sensor time-stamps each photon against the laser sync and
forwards two events a cycle with its 100 MHz clock. We correct each timestamp
for the column's skew and for the drifting laser pulse centroid, and count it
into one of 32 time bins of its column. Two histogram buffers alternate by
frame. While one collects, the fitter drains the other, estimates the
fluorescence under the gate from the tail bins, subtracts it and writes one
spectrum word per column for the host to read over SPI. The chip is one IHP
SG13G2 die with 77 pads and eleven SRAM macros, signed off as one level,
``sundial_chip``. What the chip shows at its pins is specified in the
interface document (doc/interface.rst), and this document covers how it is
built.

Units
-----

``sundial_chip`` holds the pad ring and the core ``sundial_core``. The core is
not hardened separately.

=======================  ============================  =========================================================
unit                     module                        job
=======================  ============================  =========================================================
event receiver (x2)      ``sd_event_rx``               capture flops at the pads, boundary cells on the 40 data
                                                       pins, observe-only cell on ``clk``
gate unit (x2)           ``sd_gate_unit``              skew table (256x16), local centroid copy, subtraction,
                                                       compare against 33 edges, drop or bin
pulse tracker            ``sd_pulse_tracker``          epoch average of reference timestamps, filter, one
                                                       switching edge for both lanes
histogram crossbar       ``sd_hist_xbar``              broadcast of both lanes to the four banks, mask check
histogram bank (x4)      ``sd_hist_bank``              queue, read-increment-write with bypass, clear, drain
                                                       port, two 1024x32 macros
fitter                   ``sd_fitter``                 drain, weighted tail sum, subtraction, ``FITTER_LANES``
                                                       lanes of ``sd_fitter_lane``
spectrum store           ``sd_spectrum_store``         256x48 macro, fitter writes and host reads
SPI target               ``sd_spi_target``             framing and held commands in the SPI clock domain
register file            ``sd_regfile``                registers, counters, frame control, command execution
status                   ``sd_status``                 status pins with the phase enable
TAP                      ``sd_tap``                    IEEE 1149.1 controller, IDCODE, bypass, MBIST register
memory BIST              ``sd_mbist_ctrl``,            controller, and a March C- engine beside each macro
                         ``sd_mbist_engine``           group
clock and reset          ``sd_clock_reset``            root clock gates, reset synchronizers, SPI clock mux
=======================  ============================  =========================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``sd_sram_*``,
``sd_clock_gate``, ``sd_clock_mux``, ``sd_sync``, ``sd_reset_sync``).

Memories
--------

==============================  ======================================  =====  =========================================
use                             macro                                   count  organisation
==============================  ======================================  =====  =========================================
histogram, 4 banks x 2 frames   ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    8      64 columns x 16 words, two bins a word
skew table, one per lane        ``RM_IHPSG13_1P_256x16_c2_bm_bist``     2      one entry per column
spectrum                        ``RM_IHPSG13_1P_256x48_c2_bm_bist``     1      one word per column
==============================  ======================================  =====  =========================================

Bank ``k`` holds columns ``64k`` to ``64k+63``. Word ``{col[5:0], bin[4:1]}``
holds bin ``2w`` in bits 15:0 and bin ``2w+1`` in bits 31:16. The collecting
buffer of a bank reads on port B and writes on port A. The other buffer gives
port B to the fitter and port A to the clear behind it.

The 1024x32 macro's clock-to-output is 7.41 ns at the slow corner. With 5%
derate (7.78 ns), 0.3 ns uncertainty and a flop setup of about 0.1 ns, a
path from the macro's clock pin to a flop has about 1.8 ns left for the wire
and the skew between the macro and the flop. Nothing can follow in the same
cycle, so the read data is registered beside the macro and the increment
closes in the next cycle. The write reaches port A two edges after the read,
and a read can meet a write of the same word that is one or two edges older.
The macro has no collision handling and two bins share a word, so the bypass
is keyed on the buffer and the word address and holds the whole merged word.
The 256x16 skew table reads in 5.0 ns and the 256x48 spectrum macro in 5.3 ns.

Pipeline and latency
--------------------

Latency is counted from the edge that captures an event at the pads to the
edge at which port A of the macro takes its write.

=====  ==========================================================
edge   stage
=====  ==========================================================
1      capture flops at the pads
2      skew table read, local centroid copy
3      corrected time ``ts - skew - centroid``
4      compare against the edges, bin and frame registered
5      crossbar slot register, mask check
6      queue write
7      queue head issues the read on port B
8      read data registered at the macro
9      increment and bypass, write on port A
=====  ==========================================================

The requirement is at most 9 edges without contention, and the latency
testbench measures 9, so no edge is spare. Each bank queue takes
two events a cycle and issues one, and holds 8 entries. At uniform load a bank
sees 0, 1 or 2 events a cycle with probabilities 9/16, 6/16 and 1/16, and 8
entries lose nothing in 20,000 cycles. The one-bank case bins one event a
cycle and loses the rest, which are counted.

Frames and the fitter
---------------------

Every event carries its frame bit from the bin stage through the queue to the
write, so events that are still in a queue at a swap land in their own
frame's buffer. The fitter starts on a bank once that bank reports no
old-frame event in flight. At the swap the fitter takes the finished frame's
weights, gate window and mask, and the new frame takes the shadow settings,
so every frame is binned, masked and fitted with one set. A swap request that
comes while the drain or an unmask clear runs is held, and ``status[2]``
shows it. A bank that is masked in the finished frame is not read and its
columns are written as zero. A bank that is unmasked at a swap clears its new
collecting buffer before it takes events.

One fitter lane reads one word (two bins) a cycle, so a frame turns around
in about 4,200 / ``FITTER_LANES`` cycles. With four lanes the workload run
measures 1,040 cycles. Lane ``l`` serves the banks ``k``
with ``k mod FITTER_LANES = l``. ``FITTER_LANES`` is the design's sizing
parameter (1, 2 or 4). It is set to the value whose synthesized cell count
comes nearest 31,000. Synthesis gave 19,923 cells with one lane, 22,472
with two and 27,366 with four (runs/synth_1.rst), so the design is built with
four.

Clocks and modes
----------------

=============  ============  ==================================  ============================================
clock          port          period                              domain
=============  ============  ==================================  ============================================
``clk``        ``clk``       10 ns (func, bist), 40 ns (shift)   everything but SPI framing and the TAP
``spi_sclk``   ``spi_sclk``  40 ns                               SPI framing and held commands
``tck``        ``tck``       50 ns                               TAP and boundary register
=============  ============  ==================================  ============================================

The three clocks are asynchronous. A register or table access crosses from
``spi_sclk`` to ``clk`` as a held command with a toggled request, and the
MBIST request crosses the same way from ``tck``. The request synchronizer and
its seen flag are reset only by the reset that also resets the request's own
side (``rst_n`` for SPI, ``trst_n`` for the TAP), so neither the soft reset,
``spi_cs_n`` nor Test-Logic-Reset can lose or replay a command.

Each unit with its own activity has a root clock gate at the clock entry:
both lanes, the four banks, the tracker, the fitter and the BIST controller.
A unit opens its gate for the next edge only when that edge has work.
Registers with load enables get fine-grained gates from synthesis. In idle
only the capture flops, the register file's synchronizers, flags and ready,
and the status phase toggle, and no macro is enabled.

Some parts have a gate of their own on the free-running clock, beside the
root gates, because they are idle while their unit runs or because the
register file has no root gate:

========================  ==============================================
gate                      open while
========================  ==============================================
each fitter lane          from the start until its last word has left
                          its result queue
each March engine         the engine runs or is busy
register file settings    a settings write or a swap
register file host side   a new command until its pulses and response
                          are done
event counters            an increment or a clear
each gate unit stage      the stage loads (an event read, a lookup, a
                          correction, a table read)
========================  ==============================================

These gates take the free-running clock and not their unit's gated clock,
so that no register sits a gate deeper in the tree than the others. A
deeper branch raises the insertion delay of the whole tree, which the
status outputs cannot afford. The gate units' stage gates exist because at
half rate one of the three stages loads on nearly every edge, so the lane's
root gate stays open while each stage's registers load on about half of
them. The lane clock keeps only the valid flops, the centroid copy and the
skew macro, and the crossbar's masked flag of that lane, which adds itself
to the lane's request so that the edge that clears it passes.

The crossbar's slot registers of bank ``k`` run on ``clk_bank[k]``, and an
event that enters those slots also requests that bank's clock. In idle the
crossbar then gets no edge at all, and at partial load the masked banks'
slots get none.

The root gates and the March engines' and register file's gates stand in two
columns at the clock entry, held there through the tree build and every
repair, so that the free-running tree ends there and every unit's branch
starts behind its gate. The fitter lanes' gates, the gate units' stage gates
and the gates that synthesis infers on the free-running clock stay by their
registers: from the entry their branches would be longer than the rest of
the tree, or many gated trunks would replace one free-running branch
(runs/power_5.rst).

The fitter lanes also skip work. A word whose two counts are zero loads
only its flags, so the counts, weights, products and sums keep their
values, and a column's number loads once a column. A lane whose pipeline
is empty puts a masked bank's zero words straight into its result queue,
so a masked bank takes about 70 cycles instead of about 290.

=========  =====================  ==============================================
mode       constraints            what is timed
=========  =====================  ==============================================
``func``   constraints/func.sdc   100 MHz, ``test_mode`` = 0, ``scan_en`` = 0
``shift``  constraints/shift.sdc  25 MHz on ``clk``, ``test_mode`` = 1,
                                  ``scan_en`` free, so shift and capture are
                                  both timed
``bist``   constraints/bist.sdc   100 MHz through the macros' BIST ports
=========  =====================  ==============================================

In ``shift`` mode ``scan_en`` is left free because a capture cycle runs with
``test_mode`` = 1 and ``scan_en`` = 0. The SPI framing flops are then on
``clk`` through the clock mux, and their paths into ``clk`` flops are
same-edge paths that must meet hold. With ``scan_en`` held at 1 these paths
would go untimed.

I/O budgets
-----------

Event inputs arrive 4.5 ns at most and 1.0 ns at least after ``clk`` at its
pin. With 0.3 ns uncertainty that leaves 5.2 ns for the input pad (0.13 to
0.37 ns), the boundary mux and the capture flop's setup, against the clock's
insertion delay. Hold needs the data to reach the flop after the clock tree,
so the capture flops sit near the pads and hold repair adds delay on the
data, paid from the setup margin.

The status pins update every other cycle and must show their value 8 ns
after ``clk`` at its pin, into 10 pF. The constraint is a 12 ns output delay
on a two-cycle path (20 ns - 8 ns). The path has 20 - 12 - 0.3 = 7.7 ns:

================================  =========
element                           slow, ns
================================  =========
``clk`` input pad                 0.20
clock tree to the status flop     L
clock-to-output, 5% derate        0.47
test-mode mux and wire            0.40
30 mA output pad into 10 pF       4.08 x 1.05 = 4.28
================================  =========

That leaves L <= 2.35 ns for the insertion delay at the slow corner, so the
tree was planned at about 2 ns, with one gate between the pin and each
register and four or five buffers. The tree that the flow builds is deeper:

=======  ==================  ====================  ====================
corner   mean, all ``clk``   status registers      port registers' mean
         registers                                 minus status
=======  ==================  ====================  ====================
slow     2.375 ns            2.082 ns              0.293 ns
typical  1.556 ns            1.386 ns              0.171 ns
fast     1.075 ns            0.981 ns              0.094 ns
=======  ==================  ====================  ====================

These come from the clock report on the extracted wires of the release 1.1
layout (``make route-clock-report``), from the ``clk`` pin to each clock
pin, pad included and without derates. Release 1.0's tree had 2.294 ns at
the slow corner. Most registers sit two gates deep, behind a root gate or a
gate of their own on the free-running clock and then a gate that synthesis
inferred, and the free-running tree has to reach gates up to 1.5 mm from the
clock entry. One of the latest registers, in fitter lane 3, is clocked like
this at the slow corner, with the 5% late derate:

===========================================  =======  ============
element                                      ns       levels
===========================================  =======  ============
``clk`` pin and input pad                    0.416    pad
free-running tree to the lane's gate         1.035    5 buffers
lane gate                                    0.242    gate
lane branch to the inferred gate             0.594    3 buffers
inferred gate                                0.195    gate
leaf buffer                                  0.167    1 buffer
insertion delay                              2.650
===========================================  =======  ============

The two gates in series take 0.44 ns and the nine buffers 1.80 ns, against
about 1 ns for the plan's five. A shallower tree needs fewer, larger
clusters, which the kit's fanout limit of 8 forbids, or the fitter lanes'
gates at the entry, which lengthened their branches and padded every other
leaf to match (runs/power_5.rst). The four status registers get a clock
buffer of their own, fed three buffers above their leaves, which skips three
buffers of the tree's padding and brings them to 2.082 ns, inside the 2.35 ns
of the budget. They may not move further, since sign-off holds every
register on a port path within 0.5 ns of the mean arrival of the port
registers, and they already stand 0.293 ns early at the slow corner. The
clock step fails if they leave that window or the budget.

The release 1.1 sign-off times the worst status path (``status[3]``) at the
slow corner as follows, with the 5% late derate on every cell and wire:

=================================  ==========
element                            ns
=================================  ==========
``clk`` pin and input pad          0.415
tree to ``clkbuf_status``          1.878
clock-to-output                    0.324
test-mode mux and two inverters    0.341
30 mA output pad into 10 pF        4.325
arrival                            7.283
required (20 - 12 - 0.3)           7.700
slack                              +0.417
=================================  ==========

So each 0.1 ns on the status clock is 0.1 ns of that margin. Release 1.0's
sign-off had +0.220 ns on the same path, with 0.244 ns more in the status
register's clock-to-output and the mux after it and 0.041 ns less in the
tree. The 16 mA tri-state pads of ``spi_miso`` and
``tdo`` drive at most 9.5 pF of board load, since their tables end at 10 pF
and the pad pin adds 0.25 pF, and take about 4.2 ns into it. ``spi_miso`` is launched on the rising edge a
full SCLK period before the host samples it, which leaves 40 - 16 - 0.3 = 23.7
ns. ``tdo`` changes on the falling ``tck`` edge as IEEE 1149.1 requires.

Floorplan
---------

The macros take 2.24 mm2 (eight 685.5 x 385.4 um, two 236.8 x 118.8 um and one
596.5 x 118.8 um). At 52% utilization over the core less the 350 x 350 um
keep-out, a core of side ``a`` holds ``0.52 (a^2 - 0.1225 mm2) = 2.24 mm2 +
A_cells``. With the plan's estimate of 0.6 mm2 of cells, ``a`` is 2.36 mm. The
pad ring adds 180 um of pad and the core ring and spacing on each side, so
the die is about 3.0 mm.

The floorplan script repeats this sum from the netlist that enters
placement, which is the synthesized netlist with its scan flops swapped in.
With ``FITTER_LANES`` = 4 synthesis gives 556,094 um2 of cells and the scan
swap adds 93,086 um2, so the core needs 2,383.2 um on a side at 52% and gets
2,388.96 um on the 30.24 um grid. With the 362.88 um of pads, ring and
spacing on each side the die is 3,115 um, which meets the specification's
die-area goal of at most 9,710,000 um2. The clock tree and the repairs then
add 13.0% to the cell area, which comes out of the free area (15.2% in
release 1.0, runs/growth_1.rst).

==========================================  ==============
figure                                      value
==========================================  ==============
cells after synthesis                       28,870
cell area entering placement                649,180 um2
core side                                   2,388.96 um
core origin (pads, ring, spacing)           362.88 um
die side                                    3,115 um
utilization entering placement              51.7%
utilization after placement                 52.4%
utilization after routing                   53.2%
==========================================  ==============

The figures come from the release 1.1 layout, built in a fresh clone of
commit 3d47359 (runs/release_2.rst).
Utilization counts every placed cell but fillers over the core less the
keep-out. Sign-off's own figure, over the whole core, is 52.1%.

The eight bank macros form a 2 x 2 array of bank pairs in the north and
middle of the core. In each pair the upper macro is R0 and the lower MX, so
both pin edges face a channel of about 120 um where the bank's logic sits. A
vertical spine of about 200 um between the two pair columns carries the
broadcast and the fitter's read data. Lane 0's receiver, gate unit and skew
table run along the west edge beside their pads, and lane 1's along the south
edge. The tracker and the broadcast root sit at the southwest corner of the
array. The fitter sits south of the spine with the spectrum macro below it,
pins up. SPI, registers, TAP, BIST control, status and test control sit in
the east band next to their pads. The northeast corner keeps 350 x 350 um
free of cells, macros and signal wires for the previous part's process
monitor.

Signals route on Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2 over
the whole core, fed from a core ring joined to the five VDD and five VSS
pads. Over each macro, Metal5 straps cross the macro's Metal4 supply pins and
join TopMetal1. The ring has two loops 10 um wide, VDD outside and VSS
inside, 3 um apart on their TopMetal1 sides (west and east) and, from
revision 6 on, 5 um apart on their TopMetal2 sides (south and north), as the
kit's TM2.bR asks beside a line wider than 5 um (Revision 6).

Spare cells
-----------

The base layers carry spare cells, so that a later fix can be made in
Metal1 to Metal5 alone. A fix in this design most often adds a term to an
enable, a refusal or a read select, inverts a condition, holds a value for one
more cycle or changes a constant. Each group holds the cells that such fixes
need:

=====================================  ======  ===========================================================
cell                                   count   use in a fix
=====================================  ======  ===========================================================
NAND2, NOR2 (``sg13g2_nand2_1``,       2 each  any small function, and one to spare when a fix needs a
``sg13g2_nor2_1``)                             pair
inverter (``sg13g2_inv_1``)            2       a polarity, or a gate's missing complement
NAND3, AND2, OR2                       1 each  one or two more terms into an existing condition
AOI21, OAI21                           1 each  a term into the AND-OR logic that synthesis builds for
                                               enables and read paths
2-to-1 mux (``sg13g2_mux2_1``)         1       a choice between the old and the new value
XOR2                                   1       compares, toggles and parity
buffers x1 and x4                      1 each  a new wire across a unit (x4 for the few hundred um
                                               between groups), slew or hold
resettable scan flop                   1       a missing state or pipeline bit, reset like every other
(``sg13g2_sdfrbpq_1``)                         register; it can join a chain in the same fix
tie-high, tie-low                      1 each  a changed constant
delay cell (``sg13g2_dlygate4sd3_1``)  1       hold on a new short path
=====================================  ======  ===========================================================

A group is 19 cells and six tie-low cells that hold the 36 inputs, at most
seven each, under the kit's fanout limit of 8. Every input is tied low, every output
is left open, and the flop's clock pin is tied low too, so that the spares
stay off the scan chains and out of the clock tree.

The count follows the design's size. The usual share is 1% to 2% of the
standard cells, and the spread below asks for at least one group in each of
the 18 units, clock and reset and the status pins included. Every unit gets
its share of 24 groups by its registers, which keep their unit's name
through synthesis, and at least one, which comes to 29 groups. That is 551
spares, 1.9% of the 29,053 cells after synthesis. Each group goes to the
register of its unit nearest the centre of a cluster of the unit's
registers (k-means, one cluster a group), so that a unit with several groups
has them spread over its own area, and a centre that falls inside a macro
moves to the unit's logic. The group is then placed on the free sites
nearest that point, and the step stops if a group lands more than 60 um
from it. The register file gets seven groups, the fitter six, and each
bank, gate unit, receiver and the other units one each.

=========================================  ==========================================
figure (revision 1 layout)                 value
=========================================  ==========================================
groups, spares                             29, 551 (1.9% of the cells after synthesis)
tie-off cells                              174
spare and tie-off area                     8,051 um2 (1.1% of the standard-cell area)
leakage at the typical corner              1.08% of the standard cells'
largest distance to a group                841 um
95th percentile of that distance           295 um
=========================================  ==========================================

Distances run from each logic cell's centre to the centre of the nearest
group (Manhattan). Every group holds every kind, so the figures hold for each
kind. The report fails a layout in which any kind lies farther than 1,000 um
from a logic cell, or farther than 350 um from 5% of them. A fix that far
from its group takes a buffer x4 of the group onto the long wire. The figures come from ``make spare-report`` on the
revision 1 layout (runs/revision1_1.rst).

The spares stage (flow/spares.tcl) runs between placement and the clock
tree, finds the units and the free sites by query, and fixes the spares in
place. Every later step sets a do-not-touch mark on them and on their
tie-off nets, because a DEF keeps none, and stops if a group has lost a
cell. Spares are named
``spare_g<NN>_<kind>_<k>``, their tie-offs ``spare_g<NN>_tieoff_<k>`` and the
tie-off nets ``spare_g<NN>_tie_<k>``. A net must not share its name with a
cell, because sign-off's parasitics reader and netlist reader then lose it.
``make spare-report`` reports the spares from the routed layout
(scripts/spare_report.py) and ``make spare-report-faults`` shows it failing
on a layout without spares and on a miswired spare. doc/spares.png shows the
groups.

Revision number
---------------

The low byte of ``ID`` and the IDCODE version field come from tie cells in
``sd_revision``, two a bit: one drives the bit and the other, of the opposite
value, stands open beside it. A metal change moves the bit's net from one
output to the other. The spares stage places each open tie cell on the free
site nearest its partner (1.9 to 3.8 um away), and synthesis and the repairs keep
both, since the tie cells are instances of the RTL and carry a do-not-touch
mark in the layout. Revision 1 reads ``0x5D01`` and ``0x15D47001``.

RTL freeze
----------

The RTL was frozen at commit 041b26d. Its last changes were the clock gating
for partial load (runs/power_2.rst) and the test-mode gate in front of the
boundary cells' capture (review row R16), each called for by a failing check.
From the freeze on, CI also runs the coverage check, and a later RTL change
needs a reason from a report, a review or a failing test. Since the freeze,
the March engines' read-data register moved onto the engine's gated clock,
because the power breakdown found 58 BIST clock gates hanging on the
free-running tree (runs/power_3.rst), and the register file's assertion
``response_stable_until_read`` got a guard that holds before the first
reset, because a run from a random start state failed on it, as did the
gate units' two macro rules, which now sample on the free-running clock.
Later the assertions of the banks, the fitter and its lanes, the frame
control, the status pins and ``no_command_while_pending`` came to wait for
the first falling edge of their reset, because a random start of the whole
chip failed on them before that reset (doc/verification.rst). None of these
assertion changes alters the logic.

For release 1.1 the freeze was reopened once, for partial-load power. The
power report put partial load at 49.2% of full load, and the split by clock
gate showed the gate units' root gates open on 93 to 96% of the edges at
half rate while their stages load on about half (runs/power_6.rst). Each
stage's data registers now have a gate of their own (review rows R18 and
R19). The crossbar's registers then moved from the free-running clock to the
bank and lane clocks, because they were the largest part of what was left
on the free-running tree (runs/power_7.rst, review rows R27 and R28). In the same release ``read_answered_in_time``,
``swap_never_while_draining`` and ``one_port_user`` came to wait for the
first falling edge of their reset like the other assertions, and the gate
unit gained ``stage_load_requests_lane_clock``. The synthesized netlist did
not change with the assertions.

For release 1.2 the freeze was reopened twice. Revision 1 added
``sd_revision``, because the revision number must come from tie cells that a
metal change can swap. Revision 2 then refuses a skew-table access while a
BIST starts or runs and lets a table access through once the controller's
run has fallen, because such an access was dropped without a flag (review
row R23). That change is made on the revision 1 base in metal alone, and the
base is still built from revision 1's RTL, kept in ``rtl/revision1`` for the
five files that revision 2 changed. Synthesis of the same files gives the
same netlist, and the flow then gives the same GDS, whose checksum
``make check-base`` compares with runs/base_1.sha256. Nothing outside the
checkout is read.

For release 1.5 the freeze was reopened for revision 3, because review rows
R33, R38, R39 and R40 left host software four rules that exist only because
of defects where a host request meets a BIST or a reset. The register file
refuses a ``SPECTRUM`` part 0 read while a BIST starts or runs, a
lane-enabling ``CTRL`` write refuses a BIST request taken in the same cycle,
the spectrum store takes a read once the run has fallen, and the TAP reset,
the core reset and the hard reset reach their domains only at a ``clk``
edge, their second synchronizer stage losing its reset. ``rtl/revision2``
keeps revision 2's copies of the seven files that revision 3 changed, and
each part's revision 2 layout is built from them and compared with its
record before the fix is made on it (Revision 3).

For release 1.6 the freeze was reopened for revision 4, because two
defects of the BIST broke the specification on every part. A frame swap,
from ``COMMAND.SWAP`` or the frame timer, was taken while a BIST started or
ran: the fitter then drained macros that the engines held, its lanes fitted
stale read data, the drain outlived its limit of 4,200 cycles and the
spectrum store wrote non-zero words once the run had ended. And the edge
that ended a run raised ``DONE`` together with ``PASS`` and the fail bits,
which cross into the TAP with no synchronizer, so a Capture-DR that met that
edge could read ``DONE`` beside a stale ``PASS``. The frame controller now
holds a swap while the register file's ``bist_blocked`` is 1, and the BIST
controller raises ``DONE`` one edge after the run falls, from a register
``ending`` that follows ``finish``, its gated clock opening for that edge
too. ``rtl/revision3`` keeps revision 3's copies of the four files that
revision 4 changed, and each part's revision 3 layout is built from the
chain of its earlier revisions and compared with its record before the fix
is made on it (Revision 4). The 512-column part takes the same RTL in its
own layout run, since it has no released layout to fix.

For release 1.7 it was reopened for revision 5. ``READY`` means that no
BIST has run since the last reset of the ``clk`` domain, and the register
file read that from ``BUSY`` and ``DONE`` alone, which since revision 4 are
both 0 for the cycle between a run's last edge and ``DONE``. ``READY`` now
also reads the BIST controller's ``ending``, which is 1 in exactly that
cycle. ``rtl/revision4`` keeps revision 4's copies of the four files that
revision 5 changed (sd_mbist_ctrl, sd_regfile, sd_revision and
sundial_core), and the fix is made on each part's revision 4 layout
(Revision 5). The 512-column part takes the same RTL in a new layout run.

Revision 3
----------

Revision 3 is one change, written once in flow/revision3_change.tcl, and
made by the metal-fix stage on the routed revision 2 database of each part:
the 100 MHz part (itself revision 2 on the revision 1 base), the 111 MHz
grade and the compact part. No cell is added, moved, resized or removed.
The change finds its nets from the registers and macro pins that synthesis
names (the BIST controller's registers, the lane enables, the spectrum read,
``read_table_refused[0]`` and reset synchronizer registers, the store's
``A_REN`` and ``A_MEN``), and takes the nearest free spare of each kind. Two
nets have no such anchor and are named in the script per part, each checked
against its driver: the BIST controller's ``~start`` (an OR4 on the 100 MHz
and compact parts, a NAND4 on the grade), and on the 100 MHz part a copy of
``~spectrum_start`` that feeds the pending flag.

=====================================  ==========================================  ======================
RTL term                               gates                                       spares
=====================================  ==========================================  ======================
``lanes_enabling`` in the start        ``~start | D0 | D1`` of the lane enables    2 OR2
condition (R40)                        into the loads of ``~start`` that reach a
                                       BIST controller register
``bist_blocked = run | starting``      ``NAND2(~start, ~run)``, its complement,    NAND2, 2 INV
                                       ``~run`` from beside the run register
``spectrum_start`` gated (R33)         AND2 at the decode's logic net, the         AND2 (100 MHz part:
                                       immediate read's loads kept on the raw      and OR2)
                                       decode
refused read into ``TABLE_REFUSED``    ``read_table_refused[0]`` D OR'ed with      A21OI, INV
                                       ``spectrum_read_taken & bist_blocked``
store read while the run is off        ``A_REN = read & ~run``,                    INV, AND2, OR2,
                                       ``A_MEN = A_REN | old A_MEN``, each pin     2 BUF4
                                       driven by a BUF4
reset synchronizers (R38, R39)         ``RESET_B`` of the second stage of          TIEHI
                                       ``u_tap_reset``, ``u_core_reset`` and
                                       ``u_hard_reset`` to a spare tie-high
revision 3                             ``ID`` bit 0 and IDCODE bit 28              revision ties
=====================================  ==========================================  ======================

A refused ``SPECTRUM`` read loads no response rather than 0. Synthesis left
the response mux free for a part 0 read under an immediate read, since the
RTL never had one, so a response of 0 would take a spare gate on each of the
16 response bits beside the register file, and the first trial that forced
the immediate read failed equivalence on the response bits.

Each part's setup must stay within 0.05 ns of its revision 2 figure at the
slow corner in the functional and BIST modes, and above +0.10 ns. The
stage fails below that floor (``ECO_LEAST_SETUP``: +0.266 ns on the 100 MHz
part, +0.224 ns on the grade and +0.131 ns on the compact part, from
+0.316, +0.274 and +0.181 ns) and below +0.05 ns of hold. Sign-off then
holds each part's revision 3 layout to its revision 2 base with ``[frozen]``
(for the 100 MHz part, to the revision 1 base), and the gate-level change of
each part stands in runs/eco_3.rst.

Revision 4
----------

Revision 4 is one change, flow/revision4_change.tcl, made by the same
metal-fix stage on the routed revision 3 database of each released part.
It starts from the net ``eco3_bist_blocked`` that revision 3 left, and from
registers and a clock gate that synthesis names: ``drain_busy`` and
``fit_start`` of the frame controller, ``done`` of the BIST controller and
the BIST clock gate ``u_clkrst.u_gate_bist``. The swap logic's one pin that
reads ``drain_busy`` ahead of ``fit_start`` takes ``drain_busy |
bist_blocked``, so every load of the swap term follows. ``DONE``'s next
state is ``(~start & done) | finish`` in one AO21 cell on every part; its
``finish`` pin moves to a spare flop that takes ``finish`` on the
controller's gated clock and core reset. That flop is the one cell that the
fix adds to a clock net, and sign-off's ``[frozen]`` check lists it as the
one exception to the clock tree it holds.

=====================================  ==========================================  ======================
RTL term                               gates                                       spares
=====================================  ==========================================  ======================
swap held by ``bist_blocked``          ``drain_busy | bist_blocked`` into the      OR2
                                       swap logic's ``drain_busy`` pin
``ending <= finish``                   spare flop on ``done``'s clock and reset    scan flop
``done`` set by ``ending``             ``done``'s AO21 ``finish`` pin to           none
                                       ``ending``
``ending`` in the clock request        OR2 of the clock gate's enable and          OR2
                                       ``ending``
revision 4                             ``ID`` bits 0 to 2 and IDCODE bits 28 to    revision ties
                                       30
=====================================  ==========================================  ======================

The floors follow revision 3's rule, setup within 0.05 ns of the layout
that the fix starts from at the slow corner and above +0.10 ns, and +0.05 ns
of hold. They are taken from revision 3's figures in the stage's own
extraction (+0.276, +0.277 and +0.178 ns), since the stage is what compares
against them, rather than from sign-off's (+0.315, +0.274 and +0.181 ns):
``ECO_LEAST_SETUP`` is +0.226 ns on the 100 MHz part, +0.227 ns on the
grade and +0.128 ns on the compact part. The gate-level change of each part
stands in runs/eco_4.rst.

Revision 5
----------

Revision 5 is one change, flow/revision5_change.tcl, made by the same
metal-fix stage on the routed revision 4 database of each released part.
Revision 4 left ``ending`` on the net ``eco4_ending``, the output of its
spare flop, so the fix needs no new register: the ``ready`` register's
``D`` pin takes its old next state ANDed with ``ending`` inverted, which is
the RTL's ``!bist_ending`` term whatever shape synthesis gave the rest of
the next state.

=====================================  ==========================================  ======================
RTL term                               gates                                       spares
=====================================  ==========================================  ======================
``!bist_ending`` in ``ready``'s next   ``ready``'s old next state AND              AND2, inverter
state                                  ``~eco4_ending`` into its ``D`` pin
revision 5                             ``ID`` bit 0 and IDCODE bit 28              revision ties
=====================================  ==========================================  ======================

The floors follow the same rule, from revision 4's figures in the stage's
own extraction (+0.244, +0.280 and +0.176 ns): ``ECO_LEAST_SETUP`` is
+0.194 ns on the 100 MHz part, +0.230 ns on the grade and +0.126 ns on the
compact part. The fix adds no cell to a clock net. The gate-level change of
each part stands in flow/revision5 and runs/eco_5.rst.

Revision 6
----------

Revision 6 changes the top two masks alone, TopVia2 and TopMetal2, on the
routed revision 5 layout of each released part (flow/ring_fix.tcl,
flow/revision6.mk). The grid step drew the core ring's two loops 3 um apart
on both top metals, which on TopMetal2 breaks the kit's recommended rule
TM2.bR: beside a TopMetal2 line wider than 5.0 um, over a parallel run of
more than 50 um, the space is at least 5.0 um. The loops' south and north
sides are TopMetal2 and run side by side over the whole core width. The
sign-off's drc check runs the kit's deck, whose TM2.bR gives no marker even
on two plain 10 um lines 3 um apart, so the project measures the rule with
its own script (``make tm2-check``, scripts/tm2_wide_space.py).

The fix moves the inner (VSS) loop's two TopMetal2 sides 2 um toward the
core, with the TopVia2 arrays that join them to the loop's TopMetal1 sides
and to the VSS TopMetal1 straps. Those TopMetal1 shapes stay where they are
and still cover every moved via. Moving the outer loop out instead would
have lengthened the Metal1 rails and the via stacks that end on its
TopMetal1 sides, and so changed every mask. The inner loop's TopMetal2
sides then stand 3 um from the core's edge, and no other TopMetal2 line
runs beside them closer than 5 um for over 50 um, except on the compact
part: its top VSS strap would stand 3.42 um below the moved north side, so
the gap is filled over the strap's length and the two make one line. The step checks each moved
via against the TopMetal1 under it and each new TopMetal2 shape against
TM2.b and TM2.bR, and stops on a fault.

The netlist, the cells, the clock tree, the pins and every layer from
Metal1 to TopVia1 are revision 5's, which the sign-off's frozen check holds
against the revision 5 layout. Nothing that a host can see changes, and a
revision bit would need a Metal1 change at its tie cells, so revision 6
keeps revision 5's ``ID`` (``0x5D05``) and IDCODE (``0x55D47001``). The
512-column part, which is not released, makes the same step between its
repair and its stream (``GDS_FROM``).

The 111 MHz grade
-----------------

A sensor variant forwards a 111 MHz clock, and the 111 MHz grade is the
drop-in part beside it: revision 2's RTL unchanged, the same package and
bond order, so the same die (3,115 um), pad ring, pad order, pin shapes,
keep-out and grid plan as the 100 MHz part. ID and IDCODE are revision 2's,
revision 3's after the metal fix of release 1.5, revision 4's after that
of release 1.6 and revision 5's after that of release 1.7 (Revision 3,
Revision 4, Revision 5).
The 100 MHz part keeps building from the same head to its recorded
checksums; the grade is built whole from synthesis in ``build/g111`` by
``make GRADE=111 ...`` (``make signoff-111`` for its sign-off), and signed off
as ``sundial_chip_111`` (signoff/sundial_chip_111.toml, design_111.json).

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints are constraints/grade111/func.sdc, shift.sdc and
bist.sdc. They differ from the 100 MHz part's only where the specification's
limits of the grade differ:

======================================  ==================  ==================
item                                    100 MHz part        111 MHz grade
======================================  ==================  ==================
core period, ``func`` and ``bist``      10.0 ns             9.0 ns
event inputs after ``clk`` at its pin   1.0 / 4.5 ns        0.9 / 4.1 ns
status outputs, output delay (max)      12.0 ns             10.0 ns
crossings and asynchronous inputs       10 ns               9 ns (one period)
scan shift, SPI, TCK                    25, 25, 20 MHz      unchanged
uncertainty, derates, board loads       unchanged           unchanged
======================================  ==================  ==================

The status outputs keep 8 ns of clock-to-output into 10 pF on the two-cycle
path (18 - 10 = 20 - 12), so their budget does not move with the period. The
bench runs with its core clock at 9.0 ns (``+period_ns=9.0``; signoff takes
it from design_111.json).

Closure plan
~~~~~~~~~~~~

The plan was made from release 1.2's slow-corner sign-off at 10 ns and from a
first placement and tree of the grade, made with the 100 MHz flow and the
grade's constraints (synthesis, placement and tree only; nothing was routed).
scripts/path_classes.tcl reports the worst path of each class; on release
1.2's sign-off parasitics it gives the sign-off's own figures.

=============================  ===========  ===========  =====================
class                          1.2 signed   grade after  path make-up
                               off, 10 ns   tree, 9 ns
                                            (estimate)
=============================  ===========  ===========  =====================
clock-gate enables             +0.600       +0.981       frame controller flop
                                                         at a leaf (2.73 ns)
                                                         to a gate behind an
                                                         entry gate (2.07 ns)
register file                  +0.333       +0.331       read mux after the
``response_data``                                        refusal term
gate unit ``correct_time`` to  +0.406       +0.718       14 one-x buffers on
``out_bin``                                              the ``correct_time``
                                                         fan-out, 33-edge compare
skew table read into           +1.030       +0.397       5.0 ns macro read
``correct_time``
bank macro read into the BIST  +1.366       +0.323       7.45 ns macro read
compare
status outputs                 +0.316       +0.666       pad about 4.3 ns into
                                                         10 pF
register to register (worst)   +0.333       +0.323
endpoints under 1.5 ns         370          582
=============================  ===========  ===========  =====================

The plan went to review before the first full layout of the grade
(doc/design_review.rst, rows R42 to R58). The review found that the two
classes expected to need repair, the clock-gate enables and
``response_data``, read above the tree step's setup margin of 0.3 ns, so the
repair after the tree would leave them alone just as at 10 ns, and that at
10 ns they then lost 0.45 and 0.80 ns on the way to sign-off. It also found
that nothing kept the grade's flow changes out of the 100 MHz build and that
the die came from the netlist's area rather than from the 100 MHz part. The
plan was changed before the first layout:

* The tree step repairs setup to 0.6 ns for the grade (``CTS_SETUP_MARGIN``),
  so that every class with less than that after the tree is sized and
  buffered while the placement can still move. The route and ECO steps keep
  their 0.3 and 0.25 ns.
* The grade's core side is held at the 100 MHz part's 2,388.96 um
  (``CORE_SIDE_UM``), and the floorplan step stops if the area or the macros
  need more.
* Early clock taps for the frame controller and useful skew on the macros
  were kept in reserve, to be used only if a class missed +0.10 ns at
  sign-off. The buffer chains on ``correct_time`` likewise.

What each class needed, from the grade's sign-off (slow corner, ``func``;
``make GRADE=111 path-classes`` on sign-off's parasitics):

=============================  ============  ==================================
class                          signed off    what it needed
=============================  ============  ==================================
clock-gate enables             +0.772 ns     repair after the tree at 0.6 ns;
                                             still the frame controller's
                                             ``clear_one`` into a bank's root
                                             gate
register file                  +0.601 ns     the same repair
``response_data``
``correct_time`` to            +0.607 ns     the same repair, no chain removal
``out_bin``
skew table read into           +0.386 ns     nothing beyond synthesis at 9 ns
``correct_time``                             and the repair, no skew
bank macro read into the BIST  +0.274 ns     nothing, no skew; bound by the
compare                                      7.45 ns read, the grade's worst
                                             path
status outputs                 +0.500 ns     nothing new (early status clock
                                             as in the 100 MHz part)
event inputs                   +1.518 ns     nothing
register to register (worst)   +0.274 ns     fmax 114.6 MHz (9.0 ns less
                                             0.274 ns)
endpoints under 1.5 ns         605
=============================  ============  ==================================

Synthesis at 9.0 ns gave nearly the netlist of 10 ns (28,915 cells against
29,049 for revision 2's RTL, area within 0.1%): the estimate of both missed
its clock by about 2.4 ns on long wires, so synthesis mapped the same paths
for delay either way, and it is the repairs in layout that close the grade.

Flow settings of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the 100 MHz part's flow. Its differences are layout settings
that each step reads from its environment and that fall back to the 100 MHz
part's values: ``make GRADE=111`` passes them to every layout step and keeps
them in build/g111/layout_settings.txt, which is an input of every step. A
clean clone of the commit that added them rebuilt the 100 MHz base and
revision 2 to their recorded checksums.

====================  ==========  =========  ==================================
setting               100 MHz     grade      why
====================  ==========  =========  ==================================
``CORE_SIDE_UM``      from area   2,388.96   same die, pads and pin shapes as
                                             the 100 MHz part
``CTS_SETUP_MARGIN``  0.3 ns      0.6 ns     repair the classes that lose on
                                             real wires before routing
``SPARE_PAD_SIDES``   none        east       a spare group beside the east
                                             pads, added after the tree
====================  ==========  =========  ==================================

The grade's placement pulled the TAP's, the SPI target's and the status
groups inwards, which left the east pads' input buffers and hold chains up to
1,270 um from a spare group, over the 1,000 um bound of the spare report. A
group beside the east pads cures that (largest distance 840 um, 95th
percentile 332 um). Placed together with the units' groups it changed the
clock tree, which came out 0.4 ns deeper and put the status registers at
2.40 ns, over the I/O budget's 2.35 ns. The group is therefore placed by a
second run of the spares step after the tree (``SPARE_PAD_ONLY``), on free
sites, and routing starts from there.

Insertion delay
~~~~~~~~~~~~~~~

After routing, the grade's tree reaches the ``clk`` registers at 2.240 ns on
average at the slow corner (1.798 to 2.361 ns), against 2.375 ns for the
100 MHz part, and the status registers sit 0.442 ns before the other port
registers, inside sign-off's 0.5 ns window (``make GRADE=111
route-clock-report``). The status path keeps the same 2.35 ns bound on
insertion delay as at 10 ns, since its two-cycle budget is the same.

The compact part
----------------

The compact part is the 100 MHz design on a smaller die, for a lower cost
per die: revision 2's RTL unchanged (revisions 3 and 4 since the metal
fixes of releases 1.5 and 1.6), the same ports, constraints, ID and IDCODE, and the same pad order on every side, on a die of at most 2,800 um
square. It is built whole from synthesis in ``build/compact`` by ``make
PART=compact ...`` (``make signoff-compact`` for its sign-off) and signed off
as ``sundial_chip_compact`` (signoff/sundial_chip_compact.toml). Its only
flow settings are the core side and the macro arrangement, which the layout
steps read from their environment (``CORE_SIDE_UM``,
``FLOORPLAN_ARRANGEMENT``), so the other parts build as before.

Area budget
~~~~~~~~~~~

The pad ring, core ring and spacing take 362.88 um a side, so a die of
2,800 um leaves a core of at most 2,074 um, or 2,056.32 um on the 30.24 um
grid (die 2,783 um, 7.745 mm2). Over that core less the keep-out, the
netlist that enters placement and the macros come to 70.4%:

=============================================  ==============  ==============
item                                           compact         100 MHz part
=============================================  ==============  ==============
core side                                      2,056.32 um     2,388.96 um
core less the 350 x 350 um keep-out            4,105,952 um2   5,584,630 um2
cells after synthesis                          557,389 um2     same
scan flops swapped in                          93,086 um2      same
cells entering placement                       650,475 um2     same
macros                                         2,240,442 um2   same
utilization entering placement                 70.4%           51.7%
macro halos (10 um), about                     200,000 um2     same
free for cells, less halos                     1.67 mm2        3.14 mm2
cells after the tree and repairs (+13%)        735,000 um2     735,000 um2
cell density over the free area, routed        about 44%       about 23%
=============================================  ==============  ==============

The sum behind the core side is the floorplan script's own: at a target of
71% over the core less the keep-out the area needs 2,048.0 um, and the macro
arrangement below needs 2,021 um, so the core side of 2,056.32 um is held
by ``CORE_SIDE_UM`` and checked against both. The tree and the repairs added
13.0% of cell area on the 100 MHz part, and that growth comes out of the free
area, which is why the logic, not the macros, sets how full the channels get.

Macro arrangement
~~~~~~~~~~~~~~~~~

Three columns of banks would need 2,056.5 um of macro width alone, four
pairs in a row 2,742 um, and no macro is turned by 90 degrees, so the bank
array stays the 100 MHz part's: two columns of bank pairs, each pair with its
pin edges facing a 120 um channel, pair rows back to back, and the 200 um
spine between the columns (1,571.0 x 1,785.3 um). Both lanes' events reach
the banks through the broadcast root at the array's southwest corner and the
spine, and the fitter drains the idle buffers through the same channels, so
the array keeps its channels and spine whole and the bands round it shrink.

================  =========================  ======================================
band              size                       holds
================  =========================  ======================================
north             none                       the array flush with the core's north
                                             edge, where only supply pads sit
west              95.3 um x 1,785 um         lane 0's receiver and the wires from
                                             its pads, a corridor only
east              390 um wide                the 350 um keep-out and 40 um beside
                                             it; SPI, registers, TAP, BIST control
                                             and status under the keep-out
south             271.1 um x 2,056 um        the skew tables and the spectrum
                                             store in one row on the core's south
                                             edge, pins up, and a 152.3 um strip of
                                             logic between them and the array
================  =========================  ======================================

In the south row, lane 0's skew table sits in the southwest corner, at the
south end of its timestamp pads and below the broadcast root. Lane 1's table
is centred on its column pads, as on the 100 MHz part (554.2 um from the
core's west edge). The spectrum store would sit centred under the spine, but
there it would overlap lane 1's table, so it moves east by two halos and a
20 um gap (831.0 um), under the spine's south mouth and the east column,
which keeps the fitter's writes short and brings the host's reads towards
the register file in the east band. The floorplan script computes every one
of these places from the macros' sizes and the pads' positions, and fails if
the strip under the array falls under 100 um.

Routing budget of the pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel takes the pin edges of one bank pair, 182 signal pins and 198
tied pins a macro. Macros block Metal1 to Metal4, so every signal that leaves
a channel does so through its two mouths on Metal3 and Metal5 (horizontal), or
over the macros on Metal5. Over a 120 um mouth there are 285 Metal3 and 285
Metal5 tracks; with the router's capacity adjustments (0.5 on Metal3, 0.15 on
Metal5) 143 and 242, or 385 a mouth. Along the channel, Metal2 and Metal4
give 1,428 vertical tracks each over the 685.5 um of a bank's pin edge.

Where the units sit
~~~~~~~~~~~~~~~~~~~

Placement puts each unit where its connections pull it. On the compact part
the two largest logic units go where there is room next to the banks and
the strip:

====================  ===============  ==========================================
unit                  named cells      place on the signed-off layout
====================  ===============  ==========================================
register file         138,000 um2      the strip under the east column, with the
                                       frame settings spread towards the spine
fitter (four lanes)   115,000 um2      the east band beside the east column's
                                       mouths, lane 0 in the spine
bank logic            28,400 um2 each  its channel, spilling onto the spine and
                                       the east band
tracker               12,100 um2       the southwest, by lane 0's table and the
                                       broadcast root
gate units            8,200 um2 each   beside their lanes' tables
SPI, TAP, status      under 6,000 um2  the east band, the status registers beside
                                       their pads
====================  ===============  ==========================================

The areas count only the cells that keep their unit's name (registers and
the cells that synthesis names after them). The fitter's lanes take data
from the banks' channels and write the spectrum store, and the store sits
between the spine's mouth and the east band, so its writes come from the
east band and the spine alike. No placement region holds a unit: the
layout routes and meets timing without one (runs/compact_1.rst), and a
region is the next step if a mouth goes over its budget.

The macro grid takes Metal5 straps of 2 um at 2 um spacing every 110 um over
the banks and every 80 um over the tables, which is 3.6% and 5% of Metal5 over
those strips. The rest of Metal5 over the macros carries signals.

Traffic does not split evenly between the two mouths, so each mouth is
budgeted on its own, with the channel's real height (117.4 um for the lower
pair row and 121.2 um for the upper, on the row grid). ``make PART=compact
channel-report`` counts, on a placement, the signals that leave each channel
by the mouth they head for. Nets of other units that the placer puts into a
channel must leave it too, and on the first placement the register file's
frame settings and two fitter lanes did so in bank 1's channel, whose east
mouth then carried 345 signals against 377 tracks (91%) and where global
routing overflowed. The router holds back half of Metal3 on the 100 MHz part
to speed up detailed routing. The compact part gives it 0.3 of Metal3
instead, which makes 433 tracks a mouth of the lower row:

=========  =========  ==========  ==========  ===============
channel    height     west mouth  east mouth  fullest mouth
=========  =========  ==========  ==========  ===============
bank 0     117.4 um   37          163         38% of 433
bank 1     117.4 um   260         335         77% of 433
bank 2     121.2 um   0           151         34% of 447
bank 3     121.2 um   173         175         39% of 447
=========  =========  ==========  ==========  ===============

The counts come from the placement of the signed-off layout
(runs/compact_1.rst, run 6).

Pad ring
~~~~~~~~

The pad order of every side is the 100 MHz part's, spread evenly over the
smaller die's rows of 2,143 um between the corner cells:

======  ====  ==============  ================================================
side    pads  bond pad pitch  notes
======  ====  ==============  ================================================
west    25    85 to 86 um     lane 0 and ``clk``, 5.5 um between I/O cells
south   24    88 to 89 um     lane 1
east    24    84 um           the 22 pads from ``iovss_e0`` to ``trst_n`` at
                              4 um gaps, then the two supplies north of the
                              keep-out
north   4     362 um          supplies only, west of the keep-out
======  ====  ==============  ================================================

On the 100 MHz part the east signal pads stay south of the keep-out. The 22
pads up to ``trst_n`` need 1,852 um with 4 um gaps, and the row has only
1,729 um south of the keep-out's clearance, so the top ones (``tdo``,
``trst_n``) sit beside its south edge and their wires reach the core through
the 44 um gap between the pad ring and the core, south of it. No signal wire
enters the keep-out. Bond pads are 70 um squares, so the closest stand 14 um
apart on the east side.

Grid
~~~~

The grid is the 100 MHz part's over the smaller core: a TopMetal1 and
TopMetal2 ring joined to the five VDD and five VSS pads, straps of 2.2 um every
75.6 um on both top metals (27 a direction instead of 31), Metal1 rails, and
Metal5 straps over the macros. The drop of such a mesh follows the total
current more than the core's size, and the current is nearly the same, so
about the 100 MHz part's drop (0.88% on VDD) is expected, against the
specification's 1.6%.

Spare cells
~~~~~~~~~~~

The spare groups and the revision ties are placed by the same step as on the
100 MHz part (Spare cells), on the compact placement, and the spare report
holds them to the same bounds.

Clock tree and the status path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The status outputs keep the 100 MHz part's budget of 2.35 ns of insertion
delay (I/O budgets). The fitter lanes' gates sit in the east band up to 2 mm
from the clock entry, and the first tree of the compact part put the capture
flops at 2.751 ns and the status registers, clocked three buffers above
their leaves, at 2.442 ns. Two settings of the compact part bring them
inside the budget. The status registers' buffer hangs four buffers above
their leaves (``CTS_STATUS_EARLY_LEVELS``), and each status register is
placed just inside the core level with its pad (``PLACE_STATUS_AT_PADS``),
since the placer had left them up to 570 um south of their pads. The tree
step then gives 2.077 ns for the status registers and 2.514 ns for the
capture flops, 0.437 ns apart, inside the step's 0.45 ns and sign-off's
0.5 ns window.

Flow settings of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ==========  =========  ================================
setting                      100 MHz     compact    why
===========================  ==========  =========  ================================
``CORE_SIDE_UM``             from area   2,056.32   the largest core on the grid
                                                    under a 2,800 um die
``FLOORPLAN_ARRANGEMENT``    standard    compact    the south row of tables and the
                                                    spectrum store
``ROUTE_METAL3_ADJUSTMENT``  0.5         0.3        tracks for the bank channels'
                                                    mouths
``CTS_SETUP_MARGIN``         0.3 ns      0.6 ns     global routing read the register
                                                    file's read path 0.5 ns slower
                                                    than the tree step
``CTS_STATUS_EARLY_LEVELS``  3           4          the status budget on a deeper tree
``PLACE_STATUS_AT_PADS``     no          yes        the status registers by their pads
===========================  ==========  =========  ================================

The floorplan check holds the compact part to a starting utilization of
70% +- 1 and lets its east signal pads reach up to 100 um past the
keep-out's south edge. The requirements ask for 52% at the start, which the
die limit rules out on this part (at 52% the die would be 3,109 um), so the
item stands in signoff/pending. The core has no headroom: the next core step
would make a 2,813 um die, so the netlist that enters placement can grow by
only about 3.7% at 71% before the floorplan stops.

The 512-column part
-------------------

The 512-column part is the processor for the 512-column sensor of the same
family, which forwards the same 100 MHz clock with a 9-bit column in each
event. It keeps the 100 MHz part's clocks, modes, I/O budgets, power ratios,
IR bar, keep-out, side assignment and bond order, and only what the column
count sizes changes. Its interface is given in the interface document (The
512-column part).

All parts build from one RTL. ``sundial_chip`` has the top parameter
``COLUMNS``, 256 by default and set from the define ``SUNDIAL_COLUMNS`` where
one is given, and the lower modules take their sizes from it. We use ``CB`` =
log2(``COLUMNS``) for the column bits. design_512.json sets the define for the
RTL and the bench, ``make PART=512 ...`` builds the part in ``build/c512``,
and it is signed off as ``sundial_chip_512`` (signoff/sundial_chip_512.toml).
The released parts keep building from their kept files (revision 5's since
release 1.7), and the
parameterized RTL at 256 columns is proved equivalent to them, because their
layouts are held to recorded checksums and a parameter can rename what
synthesis makes.

Units and memories
~~~~~~~~~~~~~~~~~~

=======================  ================================================================
unit                     change at 512 columns
=======================  ================================================================
event receiver (x2)      ``ev_col[8:0]``, boundary cells on 42 data pins
gate unit (x2)           a 512x16 skew table, read with the 9-bit column
histogram crossbar       2-to-8, bank ``col[8:6]``
histogram bank (x8)      unchanged: queue, increment loop, bypass, two 1024x32 macros
fitter                   ``FITTER_LANES`` = 4, lane ``l`` drains banks ``l`` and ``l+4``
spectrum store           two 256x48 macros, ``col[8]`` selects one and ``col[7:0]`` is
                         the address
register file            ``SKEW1`` at ``0x1000`` + ``COLUMNS``, 8 mask bits,
                         ``BIST_RESULT_HI``
TAP                      43-cell boundary register, 24-bit MBIST register, IDCODE
                         ``0x15D48001``
memory BIST              twenty macros in parallel, the same 10,251 cycles
revision ties            ``0x01`` (version 1), with ``ID`` bits 15:8 at ``0x5E``
=======================  ================================================================

A frame holds 1,024 words a bank, 8,192 in all. Each of the four fitter lanes
drains 2,048 of them at one word a cycle, so a frame turns around in about
2,100 cycles, half of the 4,200 that the limits allow.

The sizes are those of the macros' LEF views in the PDK:

==============================  ======================================  =====  ====================  ============
use                             macro                                   count  size, um              area, um2
==============================  ======================================  =====  ====================  ============
histogram, 8 banks x 2 frames   ``RM_IHPSG13_2P_1024x32_c2_bm_bist``    16     685.49 x 385.37       264,167 each
skew table, one per lane        ``RM_IHPSG13_1P_512x16_c2_bm_bist``     2      236.80 x 191.34       45,309 each
spectrum, 256 columns each      ``RM_IHPSG13_1P_256x48_c2_bm_bist``     2      596.48 x 118.78       70,850 each
all                                                                     20                           4,458,995
==============================  ======================================  =====  ====================  ============

The 512x16 table is slower than the 256x16 one. Its Liberty gives 6.25 ns
of clock-to-output at the slow corner against 5.0 ns, so the skew table read
into ``correct_time``, which had +1.030 ns at release 1.2's sign-off of the
100 MHz part, comes to about -0.3 ns by estimate (1.26 ns more, with 5%
derate). The latency budget has no edge to spare for a register at the
macro. We plan to clock the two skew macros about 0.5 ns early, taken from
the slack of the path that brings them the column, and to place each table
against its gate unit. The timing of the first placement decides how much
of that is needed.

Area budget
~~~~~~~~~~~

The core is sized as on the 100 MHz part (Floorplan), with 52% starting
utilization over the core less the 350 x 350 um keep-out. Before the RTL the
cell area was estimated at about 0.8 mm2 (about 36,000 cells at the 100 MHz
part's 22.5 um2 a cell). The first synthesis of the 512-column RTL gave
38,498 cells (36,609 of logic, 1,764 buffers, 26 ties) and 717,136 um2,
7% over the estimate of cells. The scan step swaps 8,250 flops for scan
flops (+119,750 um2), so 38,399 core cells and 837,090 um2 enter placement,
and the floorplan step takes the sum from that figure:

=========================================  ========================  ==============
item                                       512-column part           100 MHz part
=========================================  ========================  ==============
macros                                     4,458,995 um2             2,240,442 um2
cells entering placement                   837,090 um2               649,180 um2
at 52%, plus the 122,500 um2 keep-out      10,307,279 um2            5,679,466 um2
side by area                               3,210.5 um                2,383.2 um
side by macro arrangement (below)          2,971.1 um                2,297.8 um
core side on the 30.24 um grid             3,235.68 um (107 steps)   2,388.96 um
die side (362.88 um on each side)          3,961.44 um               3,115 um
utilization entering placement             51.2%                     51.7%
=========================================  ========================  ==============

The netlist's area passes the 3,205.44 um grid step that the estimate
gave, so the core is one step larger and the die 3,961.44 um, 15.69 mm2.
The core is about 1.8 times the 100 MHz part's in area. The die goal is
locked from the first full layout, as the 100 MHz part's was. The sums
below were made for the 3,205.44 um core and leave 30.24 um more on the
built one.

Bank array
~~~~~~~~~~

The bank pair keeps its form: the upper macro R0 and the lower MX, both pin
edges facing a 120 um channel where the bank's logic sits, 890.7 um tall and
685.5 um wide. Neither of the 100 MHz part's shapes grown to eight pairs
fits the core. Two columns of four pair rows are 3,574 um tall, and four
columns with two spines are 3,142 um wide before the west and east bands
are added.

We use three columns of pairs with a 200 um spine between each two columns,
and fill eight of the nine places in three rows. Banks 0 to 2 take the south
row from west to east, banks 3 to 5 the middle row, and banks 6 and 7 the
west and middle places of the north row. The north place of the east column
is left to logic. It is the place farthest from the broadcast root, and it
lies next to the keep-out and the east band, whose units need the room. The
skew tables and both spectrum macros stand in one row along the core's south
edge, pins up, with a logic strip of at least 100 um between that row and the
array:

=========================================  ====================================  ==========
direction                                  sum                                   um
=========================================  ====================================  ==========
across: west band, least                   a corridor for lane 0's wires         60.0
across: three columns, two spines          3 x 685.49 + 2 x 200                  2,456.5
across: east band                          keep-out + 40 um                      390.0
across: total, left of 3,205.44 um                                               2,906.5, 298.9 left
up: three pair rows                        6 x 385.37 + 3 x 120 + 2 x 3.78       2,679.8
up: south row                              the 512x16 table's height             191.3
up: strip                                                                        100.0
up: total, left of 3,205.44 um                                                   2,971.1, 234.3 left
=========================================  ====================================  ==========

The south row is 1,666.6 um of macros out of 3,205 um. The 100 MHz part's
order, with the tables, the lane band, the spectrum store and the fitter band
stacked under the array, would need 3,239.9 um, which is 34.5 um too tall. The
array and the east band leave 359 um across for the west band, where lane
0's receiver and gate unit sit. Its least is a corridor, as on the compact
part, but the released west band (the skew table's width plus 100 um) would
also fit, with 22 um to spare. Lane 1's capture flops go into the gaps of
the south row nearest their pads, so the few whose pad faces a spectrum
macro sit up to about 300 um from it.

The lanes still enter from the west and the south, so the broadcast root
stays at the array's southwest corner and the broadcast runs up both spines.
The farthest channels are those of banks 5 and 7, whose mouths are about
3.0 mm of route from the root. A pair in the empty northeast place would be
3.9 mm away, and the 100 MHz part's farthest channel is about 2.1 mm away.
These are estimates before placement, measured from the root to the middle
of the spine at the channel.

Pad ring
~~~~~~~~

The side assignment and the order of every side are the 100 MHz part's, with
``ev0_col[8]`` placed directly after ``ev0_col[7]`` on the west side and
``ev1_col[8]`` directly after ``ev1_col[7]`` on the south. On the 3,932 um die
each row has about 3,292 um between its corner cells.

======  ======  ======  =====  ========================  =====================================
side    signal  supply  total  supply pads               pad pitch, about
======  ======  ======  =====  ========================  =====================================
west    22      4       26     VDD, VSS, IOVDD, IOVSS    125 um
south   21      4       25     VDD, VSS, IOVDD, IOVSS    130 um
east    20      4       24     VDD, VSS, IOVDD, IOVSS    129 um for the 22 pads south of the
                                                         keep-out (93 um on the 100 MHz part)
north   0       4       4      2 VDD, 2 VSS              575 um, west of the keep-out
all     63      16      79
======  ======  ======  =====  ========================  =====================================

Latency
~~~~~~~

The released RTL already spends nine edges from the pin to the macro's port
A, and the latency testbench prints 9 on every released part. The crossbar
register and the queue write each take an edge of their own, so there is no
spare edge for a second broadcast register at 512 columns:

=====  ======================================================  ==============
edge   stage                                                   unit
=====  ======================================================  ==============
1      capture flops at the pads                               receiver
2      skew table read, local centroid copy                    gate unit
3      corrected time ``ts - skew - centroid``                 gate unit
4      compare against the edges, bin and frame registered     gate unit
5      crossbar slot register, mask check                      crossbar
6      queue write                                             bank
7      queue head issues the read on port B                    bank
8      read data registered at the macro                       bank
9      increment and bypass, write on port A                   bank
=====  ======================================================  ==============

The path from the crossbar slot register at edge 5 to the farthest bank's
queue at edge 6 must therefore fit one 10 ns cycle over about 3.0 mm of
route. If placement shows that it cannot, the queue stage gives its edge to
the broadcast and the queue entries are written straight from the broadcast
register, which keeps the count at 9. The latency testbench measures bank 7,
one of the two farthest from the root.

Clock tree, status outputs and event inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock enters at ``clk`` in the middle of lane 0's pads. On the larger
core the free-running tree has to reach gates up to about 3 mm from the
entry, against 1.5 mm on the 100 MHz part, so its insertion delay will grow
beyond that part's 2.375 ns mean. The status registers on the east side are
about 3.2 mm from the entry, and lane 1's capture flops are spread along the
whole south edge. Repair after the
tree cannot pull either group back into its budget, so both get a planned
branch and a planned place:

=========================  ===============================  =========================================
registers                  budget (slow corner, pad         plan
                           included unless noted)
=========================  ===============================  =========================================
status registers           insertion delay at most          a buffer of their own fed early from the
                           2.35 ns, for 8 ns into 10 pF     tree (``CTS_STATUS_EARLY_LEVELS``, four
                           (I/O budgets)                    levels as on the compact part to start)
                                                            and each register placed against its pad
                                                            (``PLACE_STATUS_AT_PADS``)
event capture flops        within 0.45 ns of the status     placed by their pads (lane 1's in the
                           registers at the tree step, so   south row's gaps), with lane 1's on a
                           about 2.8 ns at most             branch of its own along the south edge
event inputs, hold         data 1.0 ns at least after       hold repaired by delay on the data side,
                           ``clk`` at its pin (fast         paid from the 5.2 ns setup window
                           corner)
=========================  ===============================  =========================================

The 0.45 ns is the clock step's own bound, inside sign-off's 0.5 ns window on
the port registers. The later the capture flops' clock, the more delay hold
repair puts on each event input at the fast corner, so their branch is not
allowed to drift late to balance the rest of the tree.

Grid and IR
~~~~~~~~~~~

The grid is the 100 MHz part's over the larger core: the TopMetal1 and
TopMetal2 ring joined to the same five VDD and five VSS core pads, straps of
2.2 um every 75.6 um on both top metals (about 42 a direction), Metal1 rails,
and Metal5 straps over the macros. The IR bar stays 1.6% at the full-load
workload's own power.

The core is about 1.8 times larger in area while the pad count stays, so each
pad feeds a longer stretch of ring. We scale the 100 MHz part's drop (0.879%
at 79.5 mW of core power on a 2,389 um core) with both the power and the
core side, which is on the safe side for a mesh fed at the pads. That
allows about 108 mW of core power at full load at 1.6%. Full load has the
same macro accesses a cycle as on the 100 MHz part (two events and four
fitter words), and about a quarter more cells,
so we expect about 90 mW and 1.3%, an estimate until the first IR run. If the
drop comes out over the bar, the top-metal straps are made denser first.

Metal5 is shared. Over each of the sixteen bank macros and the four small
macros it carries the grid's straps at the released pitch (2 um every 110 um
over the banks, every 80 um over the tables and the store, 3.6% and 5% of
the layer), and the broadcast and the fitter's drain use the rest where they
leave the spines and channels over a macro. The straps are not made denser
than the IR run asks for, since every track they take is a track the
broadcast to the far banks cannot use.

First layout and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full layout of the part (runs/part512_1.rst) measured what this
section estimated. The broadcast from the crossbar's slot registers reaches
bank 7's queue with +4.9 ns at the slow corner, so one cycle is enough and
the latency stays 9 (C1). The 512x16 table's read into the corrected time
keeps +0.52 ns without an early macro clock, and the host read into
``response_data`` +2.06 ns. Full-load power on the sign-off's window is
61.8 mW against the 90 mW estimated above, and the drop 0.73% on VDD and
0.70% on VSS. What failed at sign-off was the port window of the status
registers and the capture flops, a matter of the tree (its skew bound), not
of the RTL.

No path or check of the first layout asks for an RTL change, so the
512-column RTL is frozen at commit 11fdf29, with the column count set by
design_512.json. The figures for the part's die-area goal follow from this
netlist: a 3,961.44 um square die (15.69 mm2) at 51.2% starting
utilization. Later changes of the part are layout work, or ECOs with their
own configuration.

The freeze was reopened twice, for revision 4's two mends of the BIST and
for revision 5's ``READY`` mend (RTL freeze), which rtl/ takes for both
column counts. The part has no released layout to fix in metal, so each
time it was laid out anew from that RTL with the scripts and settings of
its second run (runs/part512_2.rst, runs/part512_3.rst). For the revision
5 RTL the tree's mean arrival rose to 2.859 ns, past the 2.85 ns that the
status budget and the port window allow together, so the clock's root gates
now stand 1,000 um into the core (``CTS_ENTRY_OFFSET_UM``), which brought
the mean to 2.456 ns. The netlist has
38,292 cells, within 0.6% of the first, so the die-area figures above
stand.
