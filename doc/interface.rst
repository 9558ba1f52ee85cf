Sundial-TGH interface
=====================

This is what the chip shows at its pins: the pads, the event interface, the
host interface over SPI with its register map, the status pins, the test
access port and the behaviour under each reset. Everything here can be
checked from the pins, and the reference model in ``model/`` follows it.

Pads
----

The die has 77 pads: 61 signal pads, five VDD, five VSS, three IOVDD and three
IOVSS. Inputs use ``sg13g2_IOPadIn``. The status outputs use
``sg13g2_IOPadOut30mA`` so that they meet 8 ns into 10 pF. ``spi_miso`` and
``tdo`` use ``sg13g2_IOPadTriOut16mA`` and are driven only while their
interface is selected. The board may load them with at most 9.5 pF, because
the tri-state pad is characterized up to 10 pF on its pad and its own pin
adds 0.25 pF. Supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. A pad instance is named
``pad_<port>`` or ``pad_<port>_<bit>`` and a supply pad
``pad_<supply>_<side><index>``.

Each side is listed in the order in which its pads are placed. The lane order
is the sensor's bond order.

=====  ===================  ==========================================================================================
side   direction of order   pads
=====  ===================  ==========================================================================================
west   north to south       IOVSS, VSS, ``ev0_valid``, ``ev0_ref``, ``ev0_col[7]`` .. ``ev0_col[0]``, ``clk``,
                            ``ev0_ts[9]`` .. ``ev0_ts[0]``, VDD, IOVDD (25 pads)
south  west to east         IOVSS, VSS, ``ev1_valid``, ``ev1_ref``, ``ev1_col[7]`` .. ``ev1_col[0]``,
                            ``ev1_ts[9]`` .. ``ev1_ts[0]``, VDD, IOVDD (24 pads)
east   south to north       IOVSS, VSS, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` .. ``scan_in[3]``,
                            ``status[0]`` .. ``status[3]``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
                            ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, VDD, IOVDD (24 pads)
north  west to east         VSS, VDD, VSS, VDD (4 pads, west of the process-monitor keep-out)
=====  ===================  ==========================================================================================

The 512-column part has 79 pads: 63 signal pads and the same supply pads.
Each lane gains a pad for column bit 8, placed on the lane's own side
directly after column bit 7, as the 512-column sensor bonds them. Its east
and north sides are as above, and its west and south sides read:

=====  ===================  ==========================================================================================
side   direction of order   pads of the 512-column part
=====  ===================  ==========================================================================================
west   north to south       IOVSS, VSS, ``ev0_valid``, ``ev0_ref``, ``ev0_col[7]``, ``ev0_col[8]``,
                            ``ev0_col[6]`` .. ``ev0_col[0]``, ``clk``, ``ev0_ts[9]`` .. ``ev0_ts[0]``, VDD, IOVDD
                            (26 pads)
south  west to east         IOVSS, VSS, ``ev1_valid``, ``ev1_ref``, ``ev1_col[7]``, ``ev1_col[8]``,
                            ``ev1_col[6]`` .. ``ev1_col[0]``, ``ev1_ts[9]`` .. ``ev1_ts[0]``, VDD, IOVDD (25 pads)
=====  ===================  ==========================================================================================

Ports
-----

=================  =====  ============ =================================================================
port               dir    clock        function
=================  =====  ============ =================================================================
``clk``            in     (clock)      forwarded sensor clock, core clock, 100 MHz (111 MHz grade: 111 MHz)
``ev0_valid``      in     ``clk``      lane 0 event present
``ev0_ref``        in     ``clk``      lane 0 event is a reference-laser photon
``ev0_col[7:0]``   in     ``clk``      lane 0 column (``ev0_col[8:0]`` on the 512-column part)
``ev0_ts[9:0]``    in     ``clk``      lane 0 timestamp against the laser sync
``ev1_*``          in     ``clk``      lane 1, the same fields
``rst_n``          in     async        reset of the ``clk`` domain, active low
``spi_sclk``       in     (clock)      SPI clock, at most 25 MHz
``spi_cs_n``       in     async        SPI select, active low, also resets the SPI framing
``spi_mosi``       in     ``spi_sclk`` SPI data in
``spi_miso``       out    ``spi_sclk`` SPI data out, high impedance while ``spi_cs_n`` is high
``tck``            in     (clock)      test clock, at most 20 MHz
``tms``            in     ``tck``      test mode select
``tdi``            in     ``tck``      test data in
``tdo``            out    ``tck``      test data out, changes on the falling edge of ``tck``
``trst_n``         in     async        test reset, active low
``test_mode``      in     static       1 for scan test: clock gates open, resets held off
``scan_en``        in     ``clk``      1 to shift the scan chains
``scan_in[3:0]``   in     ``clk``      scan chain inputs
``status[3:0]``    out    ``clk``      status pins, or the scan chain outputs while ``test_mode`` is 1
=================  =====  ============ =================================================================

Events
------

Both lanes are sampled on every rising edge of ``clk``. An event is present
when ``evN_valid`` is 1. A lane that is disabled (``CTRL``) ignores its pins
and counts nothing. While ``STATUS.READY`` is 0, which it is until the
histogram clear that follows every reset of the ``clk`` domain has ended and
from the second cycle of a BIST until the reset after it, every event is
discarded and not counted. A ``CTRL`` write taken at edge ``w`` acts on the
events captured from edge ``w`` on.

A reference event (``evN_ref`` = 1) is counted in ``CNT_REF`` and goes to the
pulse tracker only. Every other event is corrected and binned:

1. ``t = ts - skew[col] - centroid``, in 13-bit two's complement, where
   ``skew`` is bits 11:0 of the lane's skew table entry read as a signed
   number and ``centroid`` is the published 10-bit centroid.
2. The event is binned if ``EDGE[0] <= t < EDGE[32]`` (signed compare). Its
   bin is the number of edges among ``EDGE[1]`` to ``EDGE[31]`` that are less
   than or equal to ``t``. With increasing edges this is the usual bin
   ``i`` with ``EDGE[i] <= t < EDGE[i+1]``. An event outside the window is
   counted in ``CNT_GATED`` and dropped.
3. Bank ``col[7:6]`` takes the event (bank ``col[8:6]`` of eight on the
   512-column part). If the bank is masked in the current
   frame, or is still clearing after an unmask, the event is counted in
   ``CNT_MASKED`` and dropped.
4. If the bank queue is full, the event is counted in ``CNT_LOST`` and
   ``FLAGS.EVENT_LOST`` is set. When both lanes bring an event to a bank
   queue with one free place, lane 0's event takes it and lane 1's is lost.
5. Otherwise it is counted in ``CNT_BINNED`` and the bin of its column in the
   bank's collecting buffer is incremented. Bins are 16 bits and saturate at
   65,535.

Each bank queue takes two events a cycle and issues one. At uniform column
load both lanes run at one event a cycle each without loss. When every event
falls into one bank the chip bins one event a cycle and the queue overflows.
Two events for the same bin in the same cycle add two, lane 0 first. Without
contention an event captured at edge 1 is written to its bin by edge 9
at the latest.

Pulse tracker
-------------

While ``TRK_CTRL.TRACK_EN`` is 0 the published centroid is ``CENTROID_INIT``,
and a write to either register takes effect in both lanes at the same edge.
When tracking is enabled, the tracker adds up the raw timestamps of
reference events on enabled lanes. An epoch is ``2^EPOCH_LOG2`` reference
events. When both lanes carry a reference event in one cycle, lane 0's is
counted first, so the last event of an epoch may come from lane 0 while lane
1's starts the next epoch. At the end of an epoch:

* ``mean = sum >> EPOCH_LOG2`` (10 bits),
* ``centroid = centroid + ((mean - centroid) >>> FILTER_SHIFT)``, where the
  difference is signed and the shift rounds towards minus infinity.

A write of ``CENTROID_INIT`` or ``TRK_CTRL`` that is taken at edge ``w`` acts
from the next edge: with tracking off, events captured from ``w + 1`` on use
the new ``CENTROID_INIT``. While tracking is on, a ``CENTROID_INIT`` write has no
effect until tracking is next enabled, and a ``TRK_CTRL`` write that keeps
tracking on changes the settings for later reference events only. Each epoch
ends with the ``EPOCH_LOG2`` and ``FILTER_SHIFT`` in force at its last event.
The host must not lower ``EPOCH_LOG2`` below the number of reference events
already in the current epoch while tracking is on, so it changes
``EPOCH_LOG2`` with ``TRACK_EN`` at 0.

If the last reference event of an epoch is captured at edge ``n``, every
event captured at edge ``n + 8`` or later is corrected with the new centroid
and every event captured earlier with the old one, in both lanes. Enabling
tracking starts from ``CENTROID_INIT`` with an empty epoch.

Frames
------

Each bank has two buffers. One collects the current frame while the fitter
drains the other. A frame swap exchanges the roles. A swap is requested by
``COMMAND.SWAP`` or, when ``FRAME_LEN`` is not zero, by the frame timer
``FRAME_LEN`` cycles after the previous swap (or after reset). The timer
stops counting at its maximum, so a ``FRAME_LEN`` written more than
``FRAME_LEN`` cycles after the last swap requests a swap at once. A request is held while the
previous frame is still being drained, while a bank is still clearing
after an unmask or after a reset, or while a BIST runs (from the cycle that accepts its request until
``BIST_BUSY`` falls), and ``STATUS.SWAP_PENDING`` (and ``status[2]``) is then
1. Collection goes on in
the current buffers meanwhile. Requests that arrive while one is held merge
with it. The timer restarts at each swap.

At the swap edge ``s``:

* the shadow settings ``EDGE[*]``, ``GATE_WINDOW``, ``WEIGHT[*]`` and
  ``BANK_MASK`` become the current frame's settings,
* the fitter takes the settings of the frame that just ended, so that every
  frame is binned, masked and fitted with one set,
* ``FRAME_COUNT`` increments and ``STATUS.DRAIN_BUSY`` (``status[1]``) rises.

The swap splits the event stream at one capture edge for both lanes. Every
event captured before it is binned with the old settings into the old frame,
and every event from it on with the new settings into the new frame. That
edge lies between 8 cycles before the first update edge at which
``status[1]`` shows 1 and that update edge, so an event captured earlier than
that window is known to be in the old frame and one captured later in the new
frame. Each event carries its frame with it through the bank queue, so an
event still in a queue at the swap is written to its own frame's buffer. The
fitter starts on a bank only after that bank's last old-frame write.

The fitter reads every column of the finished frame, clears the buffer behind
it, and writes one spectrum word per column. For column ``c`` with bin counts
``n[0..31]`` and the finished frame's ``GATE_FIRST``, ``GATE_LAST`` and
``WEIGHT[*]``:

* ``gate = sum of n[b] for GATE_FIRST <= b <= GATE_LAST``,
* ``tail = sum of WEIGHT[b] * n[b] for every other b``,
* ``signal = gate - (tail >> 8)``.

The spectrum word holds ``signal`` in bits 23:0 (two's complement) and
``gate`` in bits 47:24. A bank masked in the finished frame is not read and
its 64 columns are written as 0. ``DRAIN_BUSY`` falls after the last
spectrum word of the frame is written, and ``SPECTRUM_FRAME`` then takes the
value that ``FRAME_COUNT`` took at that frame's swap. The first frame after
reset is collected while ``FRAME_COUNT`` is 0, and once its drain ends
``SPECTRUM_FRAME`` reads 1. With four fitter lanes a drain takes about
1,040 cycles and never more than 4,200.
The 512-column part drains twice the words with four fitter lanes, which
also takes about 2,100 cycles and never more than 4,200.

A bank that changes from masked to unmasked at a swap clears its new
collecting buffer before it takes events, which takes 1,024 cycles. Its
events are counted in ``CNT_MASKED`` until then. A newly masked bank stops
collecting at the swap, and its finished frame is still drained.

SPI
---

The target uses SPI mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``, most significant bit first. ``spi_cs_n`` must fall at least half
a period before the first rising edge and may rise half a period after the
last one. A frame is an 8-bit command, a 16-bit word address and then 16-bit
data words. The address increments after each word.

=========  =================================================================================
command    frame
=========  =================================================================================
``0x02``   write: command, address, then data words, each written when its last bit is in
``0x03``   read: command, address, 8 turnaround cycles, then data words
other      ignored until ``spi_cs_n`` rises, ``FLAGS.SPI_COMMAND`` is set
=========  =================================================================================

Rising edges are numbered from 1 at the first command bit. The address is
complete at edge 24. In a read, the most significant bit of the first word is
sampled by the host at edge 33 and each later bit one edge later. The target
changes ``spi_miso`` on rising edges, one full period before the host samples
it, and drives 0 outside the data bits. The turnaround byte covers the
crossing into the ``clk`` domain and a wait for a free macro cycle. A read
fetches the next word 16 periods before the host needs it, so a burst can
stop at any word. A word that is fetched but not shifted out has no effect
except on the holding registers named below. A partial word at the end of a
frame is discarded.

The host interface hands each complete word to the ``clk`` domain as a held
command with a toggled request. In the ``clk`` domain the command is executed
three or four cycles after its last bit, and a read is answered well before
the turnaround ends. A read sets ``FLAGS.ADDRESS`` or ``FLAGS.TABLE_REFUSED``
only once its word has been shifted out completely, so a word that is fetched
ahead but never shifted out sets no flag.

Registers
---------

Registers are 16 bits wide and addressed by word. Reserved bits read 0 and
ignore writes. A read or write of an address that is not in the map is
ignored, reads 0 and sets ``FLAGS.ADDRESS``. A write to a register whose
access is R is ignored and sets no flag. Settings marked *frame* are
shadow registers that take effect at the next swap, and a read returns the
shadow. A write taken at the same edge as a swap takes effect at the swap
after it.

==========  ==================  ======  ==========  ===========================================================
address     name                access  reset       fields
==========  ==================  ======  ==========  ===========================================================
``0x0000``  ``ID``              R       ``0x5D05``  chip identifier: 15:8 ``0x5D``, 7:0 the revision
``0x0001``  ``CTRL``            RW      0           0 ``LANE0_EN``, 1 ``LANE1_EN``
``0x0002``  ``COMMAND``         W       0           0 ``SWAP``, 1 ``CLEAR_COUNTERS``, 2 ``CLEAR_FLAGS``,
                                                    15 ``SOFT_RESET``, written alone; bits act once and read 0
``0x0003``  ``STATUS``          R       \-          0 ``READY``, 1 ``DRAIN_BUSY``, 2 ``SWAP_PENDING``,
                                                    3 ``BUFFER`` (collecting buffer), 4 ``BIST_BUSY``
``0x0004``  ``FLAGS``           R       0           sticky: 0 ``EVENT_LOST``, 1 ``TABLE_REFUSED`` (a skew table
                                                    access or a ``SPECTRUM`` part 0 read refused), 2 ``SPI_COMMAND``,
                                                    3 ``ADDRESS``
``0x0005``  ``FRAME_LEN_LO``    RW      0           frame length in cycles, bits 15:0 (0 turns the timer off)
``0x0006``  ``FRAME_LEN_HI``    RW      0           bits 31:16
``0x0007``  ``FRAME_COUNT``     R       0           swaps since reset, wraps
``0x0008``  ``SPECTRUM_FRAME``  R       0           ``FRAME_COUNT`` of the frame now in the spectrum store
``0x0009``  ``BANK_MASK``       RW      0           frame: bit k masks bank k
``0x000A``  ``BANK_MASK_NOW``   R       0           the current frame's mask
``0x000B``  ``GATE_WINDOW``     RW      ``0x0F08``  frame: 4:0 ``GATE_FIRST``, 12:8 ``GATE_LAST``
``0x000C``  ``TRK_CTRL``        RW      ``0x0240``  0 ``TRACK_EN``, 7:4 ``EPOCH_LOG2``, 10:8 ``FILTER_SHIFT``
``0x000D``  ``CENTROID_INIT``   RW      0           9:0
``0x000E``  ``CENTROID``        R       0           9:0, the published centroid
``0x000F``  ``BIST_RESULT``     R       0           the BIST register's capture value (see below)
``0x0010``  ``CNT_BINNED``      R       0           pairs of words, low word first
``0x0012``  ``CNT_GATED``       R       0
``0x0014``  ``CNT_MASKED``      R       0
``0x0016``  ``CNT_LOST``        R       0
``0x0018``  ``CNT_REF``         R       0
``0x0020``  ``EDGE[0..32]``     RW      ``16*i``    frame: 12:0 signed, read sign-extended
``0x0060``  ``WEIGHT[0..31]``   RW      0           frame: 7:0, weight ``w/256`` of a tail bin
``0x1000``  ``SKEW0[0..255]``   RW      \-          lane 0 skew table, 16 bits, 11:0 used as a signed skew
``0x1100``  ``SKEW1[0..255]``   RW      \-          lane 1 skew table
``0x2000``  ``SPECTRUM``        R       \-          ``0x2000 + 4c + k``: column ``c``, part ``k``
==========  ==================  ======  ==========  ===========================================================

The 512-column part's map differs in these entries, and every other entry is
as above:

==========  ==================  ======  ==========  ===========================================================
address     name                access  reset       fields
==========  ==================  ======  ==========  ===========================================================
``0x0000``  ``ID``              R       ``0x5E01``  15:8 ``0x5E``, 7:0 the version
``0x0009``  ``BANK_MASK``       RW      0           frame: bit k masks bank k, bits 7:0
``0x000A``  ``BANK_MASK_NOW``   R       0           the current frame's mask, bits 7:0
``0x000F``  ``BIST_RESULT``     R       0           15 ``BUSY``, 14 ``DONE``, 13 ``PASS``, 12 ``REFUSED``,
                                                    11:0 fail bits 11:0
``0x001A``  ``BIST_RESULT_HI``  R       0           7:0 fail bits 19:12
``0x1000``  ``SKEW0[0..511]``   RW      \-          lane 0 skew table
``0x1200``  ``SKEW1[0..511]``   RW      \-          lane 1 skew table
``0x2000``  ``SPECTRUM``        R       \-          ``0x2000 + 4c + k`` for ``c`` up to 511, so up to ``0x27FF``
==========  ==================  ======  ==========  ===========================================================

``SKEW1`` starts at ``0x1000`` plus the column count on every part, so the two
tables never share an address. ``BIST_RESULT_HI`` exists on the 512-column
part only. On the 256-column parts ``0x001A`` is not in the map, so it reads 0
and sets ``FLAGS.ADDRESS``. The fail bits and the status bits of both words
are those of the MBIST register (see Test access port). The two words are
read one at a time, and each shows the result in the cycle in which its read
is taken. The result other than ``REFUSED`` does not change from the edge at which ``DONE`` rises
until the next accepted request or ``clk``-domain reset, so a host that reads
``BIST_RESULT_HI`` after it has seen ``DONE`` gets the fail bits of that run.

Counters are 32 bits and wrap. Reading the low word (even address) copies
the high word into a holding register, and the following read of the high
word returns that copy, so a low-then-high pair is consistent. Each
counter has its own holding register, 0 after reset. ``CLEAR_COUNTERS``
sets all five to 0, and an event counted in the same cycle is lost from the
count.

A skew table can be read or written only while its lane is disabled and no
BIST holds the macros. An access is refused when, in the cycle in which it is
taken, its lane is enabled, ``STATUS.BIST_BUSY`` is 1, or a BIST request is
accepted (so that ``BIST_BUSY`` rises at the edge that ends that cycle). A
refused write is dropped, a refused read returns 0, and
``FLAGS.TABLE_REFUSED`` is set. An access taken in the first cycle after
``BIST_BUSY`` falls is carried out. The tables are not cleared by reset, and
a BIST overwrites them. Revision 1 behaves otherwise during BIST (see
Revisions).

A read of ``SPECTRUM`` part 0 reads column ``c`` from the spectrum store,
returns bits 15:0 and keeps bits 47:16 in a holding register. Parts 1 and 2
return bits 31:16 and 47:32 of that copy, and part 3 reads 0. Reading parts
0, 1 and 2 in one burst gives one consistent word even while the fitter
writes the store, either the word of the last frame or the one before. The
store is not cleared by reset.

A BIST holds the spectrum store as it holds the tables. A part 0 read is
refused when, in the cycle in which it is taken, ``STATUS.BIST_BUSY`` is 1 or
a BIST request is accepted: it does not read the store, sets
``FLAGS.TABLE_REFUSED`` and loads no response, so the word shifted out is
the response of the read command taken before it (0 after a reset), which in
a burst may be a word fetched ahead and never shifted out. It leaves the holding
register as it was, so parts 1 and 2 then return the word of the last part 0
read that was carried out (0 if none was since reset). A part 0 read taken in
the first cycle after ``BIST_BUSY`` falls is carried out. Revisions 1 and 2
behave otherwise (see Revisions).

``SOFT_RESET`` resets the ``clk`` domain as ``rst_n`` does, with the
exceptions listed under Resets, for eight cycles after it is taken.

Status pins
-----------

The status pins are registers that load on every other ``clk`` edge. Between
two update edges they are stable for two ``clk`` periods (20 ns, or 18 ns in
the 111 MHz grade), and the budget at the pins is 8 ns clock-to-output.
``status[3]`` toggles at every update edge, so a receiver finds the update
edges from it and samples the others in between.

==============  ===========================================================
pin             function
==============  ===========================================================
``status[0]``   ``READY``: the histogram clear after reset has ended
``status[1]``   ``DRAIN_BUSY``: from a swap to the last spectrum word of that frame
``status[2]``   ``SWAP_PENDING``: a swap request is held
``status[3]``   update phase, toggling at each update edge
==============  ===========================================================

The phase flop and ``status[3]`` are reset by ``rst_n`` only, never by the soft
reset, so the update parity does not move at a soft reset. While
``test_mode`` is 1, ``status[i]`` shows the output of scan chain ``i``.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register captures ``0101``. Test-Logic-Reset selects IDCODE.
``tdo`` is driven only in Shift-IR and Shift-DR and changes on the falling
edge of ``tck``.

============  ===========  ================================================
opcode        instruction  data register
============  ===========  ================================================
``0000``      EXTEST       boundary register, 41 bits
``0001``      IDCODE       device identification, 32 bits
``0010``      SAMPLE       boundary register (SAMPLE/PRELOAD)
``1000``      MBIST        memory BIST register, 16 bits
``1111``      BYPASS       bypass, 1 bit
other         BYPASS       bypass, 1 bit
============  ===========  ================================================

The IDCODE is ``0x55D47001``: version 5 (the revision, see Revisions), part
number ``0x5D47``, manufacturer field 0 (unassigned) and the mandatory 1 in
bit 0. The 512-column part has its own part number and version, so its
IDCODE is ``0x15D48001`` (version 1, part number ``0x5D48``). Its boundary
register has 43 bits and its MBIST register 24 bits. The opcodes are the same
on every part.

The boundary register has one cell on each of the 40 event data pins and an
observe-only cell on ``clk``. Bit 0 is nearest to ``tdo``, and ``tdi`` shifts
into bit 40.

==========  =====================================
bits        pins
==========  =====================================
0           ``ev0_valid``
1           ``ev0_ref``
2 .. 9      ``ev0_col[0]`` .. ``ev0_col[7]``
10 .. 19    ``ev0_ts[0]`` .. ``ev0_ts[9]``
20          ``clk`` (observe only)
21          ``ev1_valid``
22          ``ev1_ref``
23 .. 30    ``ev1_col[0]`` .. ``ev1_col[7]``
31 .. 40    ``ev1_ts[0]`` .. ``ev1_ts[9]``
==========  =====================================

On the 512-column part each lane's column bit 8 takes the cell after its bit
7, which moves every later cell up, and ``tdi`` shifts into bit 42:

==========  =====================================
bits        pins of the 512-column part
==========  =====================================
0           ``ev0_valid``
1           ``ev0_ref``
2 .. 10     ``ev0_col[0]`` .. ``ev0_col[8]``
11 .. 20    ``ev0_ts[0]`` .. ``ev0_ts[9]``
21          ``clk`` (observe only)
22          ``ev1_valid``
23          ``ev1_ref``
24 .. 32    ``ev1_col[0]`` .. ``ev1_col[8]``
33 .. 42    ``ev1_ts[0]`` .. ``ev1_ts[9]``
==========  =====================================

In Capture-DR under EXTEST or SAMPLE each cell captures its pin. Update-DR
loads the cells' update stage. Under EXTEST the core receives the update
stage of each data cell in place of the pin. Under every other instruction the
cells are transparent.

``doc/sundial_chip.bsdl`` gives the TAP and the boundary register in BSDL for
a board tester. The data cells are ``BC_1`` input cells and the clock cell is a
``BC_4`` observe-only cell. Their safe value is 0 on ``ev0_valid`` and
``ev1_valid`` and free elsewhere, because a preload of 0 there keeps the lanes
from taking events under EXTEST. The other signal pins have no cell and are
declared linkage, and ``test_mode`` at 0 is the compliance pattern. The
boundary-scan testbench takes its register order, opcodes and IDCODE from this
file, so a netlist run also checks the file.
``doc/part512/sundial_chip_512.bsdl`` does the same for the 512-column part,
with the same cells, safe values and compliance pattern.

The MBIST register shifts least significant bit first. Update-DR with bit 0
set requests a BIST run, and the request crosses to the ``clk`` domain as a
held command. Capture-DR loads the result:

=========  ===========================================================
bits       meaning
=========  ===========================================================
10:0       failing macros: bit ``2k+b`` is bank ``k`` buffer ``b``, 8 and 9
           the skew tables of lanes 0 and 1, 10 the spectrum store
12         ``REFUSED``: the last request was refused (a lane was enabled
           or a ``CTRL`` write taken in the same cycle enabled one, a BIST
           or a drain was running, or the clear after reset had not ended)
13         ``PASS``: done and no failing macro
14         ``DONE``
15         ``BUSY``
=========  ===========================================================

On the 512-column part the register has 24 bits and the same behaviour.
Bit 0 still requests a run at Update-DR, and the fields are:

=========  ===========================================================
bits       meaning on the 512-column part
=========  ===========================================================
15:0       failing bank macros: bit ``2k+b`` is bank ``k`` buffer ``b``,
           for banks 0 to 7
16, 17     the skew tables of lanes 0 and 1
18         spectrum macro 0 (columns 0 to 255)
19         spectrum macro 1 (columns 256 to 511)
20         ``REFUSED``
21         ``PASS``
22         ``DONE``
23         ``BUSY``
=========  ===========================================================

For example, a stuck bit in buffer 1 of bank 6 sets bit 13 of the MBIST
register and bit 1 of ``BIST_RESULT_HI``, and ``PASS`` reads 0.

An accepted request clears ``DONE``, ``PASS``, the failing-macro bits and ``REFUSED``. A
refused request sets ``REFUSED`` and keeps the rest. A request made while a
BIST runs is refused, and a request made during a ``clk``-domain reset is taken
when the reset ends (and is then refused, because ``READY`` is 0). Because
Update-DR acts on bit 0, a host that reads the result shifts a 0 into bit 0.

A BIST runs a March C- test on all eleven macros in parallel at the ``clk``
rate through their BIST ports, and ``BIST_BUSY`` stays 1 for 10,251 cycles.
At the edge that ends a run ``BUSY`` falls and ``PASS`` and the failing-macro
bits take the run's outcome, and ``DONE`` rises one cycle later with no other
bit but ``REFUSED`` changing. A Capture-DR that meets the first edge may read
a mix of the two words with ``DONE`` still 0, so a tester polls until
``DONE`` reads 1 and takes ``PASS`` and the failing-macro bits from that same
capture. A BIST request is refused
unless both lanes are disabled, no ``CTRL`` write taken in the accepting cycle
enables a lane, no drain is running and ``READY`` is 1. BIST
overwrites the macros, so after it ``READY`` stays 0 and the host must reset
the ``clk`` domain (``rst_n`` or ``SOFT_RESET``) before it sends events. The
result stays readable until that reset. ``READY`` reads 0 from the second
cycle of a run on. A run that ends by itself leaves every word of every macro at 0, the
skew tables included. A reset of the ``clk`` domain during a BIST ends the
run at the edge at which the reset takes effect (see Resets). ``BIST_BUSY`` then reads 0, and the macros keep whatever the
test had written. ``trst_n`` does not end a run.

The 512-column part tests its twenty macros in parallel in the same way.
``BIST_BUSY`` stays 1 for the same 10,251 cycles, because the 1024-word bank
macros are still its longest.

Resets
------

Each reset acts on its own domain. No port accepts a transfer while the logic
behind it is in reset.

=====================  ==============================================================================
reset                  outcome
=====================  ==============================================================================
``rst_n``              Resets the ``clk`` domain: registers to their reset values, counters, flags,
                       frames (buffer 0 collects, ``FRAME_COUNT`` 0), tracker, fitter, status phase.
                       The histogram buffers are then cleared (1,024 cycles) before ``READY``.
                       The reset takes effect at the first ``clk`` edge after ``rst_n`` falls, or at
                       the second when it falls within a flop's setup time of the first, and the
                       whole domain sees it at that edge. An SPI command taken before that edge has
                       acted: a skew table write taken at the edge before it reaches the table at
                       that edge. A command taken at that edge is lost, and one not yet taken is
                       discarded. A BIST request taken at that edge is used up, no BIST runs, and
                       ``BIST_RESULT`` reads 0. The response register is cleared at that edge, so a
                       word that the SPI target loads after it reads 0, and one loaded before it
                       shifts out whole. The host must not start a frame while ``rst_n`` is low.
``SOFT_RESET``         As ``rst_n`` for the ``clk`` domain, except that the status phase keeps running,
                       the response register keeps its word and a held SPI command is kept: a
                       command that arrives during the soft reset is executed in the first cycle
                       after it ends, exactly once.
``spi_cs_n`` high      Resets the SPI framing only (bit counter, shift register). A complete command
                       and its request survive and are executed exactly once.
``trst_n``             Resets the TAP to Test-Logic-Reset. It reaches the ``clk`` domain at the first
                       ``clk`` edge after it falls, or at the second when it falls within a flop's
                       setup time of the first: a BIST request taken at or before that edge runs,
                       and one not yet taken then is discarded.
Test-Logic-Reset       Selects IDCODE. A BIST request already made is kept and runs exactly once.
=====================  ==============================================================================

Where requests meet
-------------------

* Two events for one bin, in one cycle or in consecutive cycles, add up
  without a stall. The order inside a cycle is lane 0 first.
* An event and a swap: the capture edge decides the frame, as given under
  Frames.
* A register write and a swap at the same edge: the write takes effect at the
  following swap.
* A spectrum read and a fitter write of the same column: the read returns
  either word whole, and which one is free.
* A counter clear and an event in the same cycle: the counter reads 0 after it.
* ``CLEAR_FLAGS`` and a lost event in the same cycle: ``FLAGS.EVENT_LOST`` reads 0
  after it.
* A skew table access and the lane's enable: the enable at the cycle the access
  is taken decides.
* A skew table access and the start of a BIST in one cycle: the access is
  refused, and the write does not reach the table (which the BIST then
  overwrites).
* A skew table access in the first cycle after ``BIST_BUSY`` falls: the access
  is carried out.
* A swap request and a running drain or clear: the swap waits.
* A swap request and a running BIST, or the cycle that accepts a BIST
  request: the swap waits until the run ends, and no drain or clear meets
  the macros under test.
* A BIST request and a running drain: the request is refused.
* A ``CTRL`` write that enables a lane and the acceptance of a BIST request in
  one cycle: the request is refused (``REFUSED`` reads 1 in the MBIST
  register), no BIST starts, and the lane is enabled and counts its events
  as usual. A BIST therefore never starts with a lane enabled. A lane that a
  ``CTRL`` write enables during a run discards its events, as every lane does
  while ``READY`` is 0, until the reset that must follow the BIST.
* A ``SPECTRUM`` part 0 read while ``BIST_BUSY`` is 1 or in the cycle that
  accepts a BIST request: the read is refused, sets ``FLAGS.TABLE_REFUSED``
  and loads no response (see Registers). A part 0 read in the first cycle
  after ``BIST_BUSY`` falls is carried out.
* ``trst_n`` falling in the cycle in which a BIST request is accepted: the
  request is taken and the BIST runs, and a skew table access or a
  ``SPECTRUM`` part 0 read taken in that cycle is refused, since ``trst_n``
  reaches the request's synchronizer only after that edge (see Resets).
* A skew table write taken in the cycle before ``rst_n`` falls: the write
  reaches the table, since the reset takes effect at the next edge at the
  earliest. A write taken at the edge at which the reset takes effect is
  lost (see Resets).

Scan
----

While ``test_mode`` is 1 every clock gate is open, the asynchronous resets of
the ``clk`` and SPI framing flops are held off, and the SPI framing flops run
on ``clk``. Four chains run from ``scan_in[i]`` to ``status[i]`` and shift
while ``scan_en`` is 1 at up to 25 MHz. The TAP and the boundary cells are not
on the chains. While ``test_mode`` is 1 the event-pin boundary cells capture
0 in Capture-DR instead of their pins, so SAMPLE/PRELOAD and EXTEST must run
with ``test_mode`` at 0.

Revisions
---------

The revision number stands in the low byte of ``ID`` and in the version field
of the IDCODE (bits 31:28). A revision number counts within one part, so
host software first reads the part from ``ID`` bits 15:8 (``0x5D`` for the
256-column parts, ``0x5E`` for the 512-column part) or from the IDCODE part
number, and only then tells the revisions apart by either field. The table
below is the 256-column parts'.
A later revision is made by a change of the metal layers alone. Revision 6
changes only the core ring's TopMetal2 and TopVia2, which no pin or register
shows, and reads as revision 5 in both fields.

========  ==========  ==============  =========================================================
revision  ``ID``      IDCODE          how it differs from the revision after it
========  ==========  ==============  =========================================================
1         ``0x5D01``  ``0x15D47001``  A skew table access during BIST is not refused: a write
                                      is dropped without ``FLAGS.TABLE_REFUSED``, and a read
                                      returns whatever the engine last read. An access that
                                      meets the start of a BIST or the first cycle after its
                                      end is dropped in the same way. The host must not access
                                      a table while ``STATUS.BIST_BUSY`` is 1. Otherwise as
                                      revision 2.
2         ``0x5D02``  ``0x25D47001``  A ``SPECTRUM`` part 0 read while ``BIST_BUSY`` is 1, in
                                      the cycle that accepts a BIST request or in the first
                                      cycle after ``BIST_BUSY`` falls returns whatever the macro
                                      last read and sets no flag: the host must not read the
                                      store then.
                                      A ``CTRL`` write that enables a lane in the accepting
                                      cycle does not stop the BIST, and the lane's events are
                                      then dropped without ``EVENT_LOST``: the host must not
                                      enable a lane while a BIST request may be taken.
                                      ``trst_n`` in the accepting cycle may leave the run set
                                      while a table access taken in that cycle went ahead, or
                                      the reverse: the host must not reset the TAP while a
                                      request it made may still be taken. A skew table write
                                      taken in the cycle before ``rst_n`` falls may be dropped
                                      or written in part, since ``rst_n`` acts at once: the host
                                      rewrites the tables after such a reset.
3         ``0x5D03``  ``0x35D47001``  A swap request (``COMMAND.SWAP`` or the frame timer) while
                                      a BIST starts or runs is taken at once: the drain meets
                                      the macros under test, runs past its limit of 4,200
                                      cycles and can leave spectrum words other than 0 after
                                      the run. The host keeps ``FRAME_LEN`` at 0 and writes no
                                      ``SWAP`` from a BIST request until ``BIST_BUSY`` falls.
                                      ``DONE`` rises at the edge that loads ``PASS`` and the
                                      failing-macro bits, so a Capture-DR that meets that edge
                                      may read ``DONE`` beside a stale ``PASS``: the tester
                                      takes the result from a second capture after ``DONE``.
4         ``0x5D04``  ``0x45D47001``  ``READY`` reads 1 for one ``clk`` cycle after every run
                                      that ends by itself, the cycle after ``BUSY`` falls and
                                      before ``DONE`` rises. ``status[0]`` and a ``STATUS`` read
                                      may show it, a reference event on an enabled lane in that
                                      cycle is counted in ``CNT_REF`` and reaches the pulse
                                      tracker, and a BIST request taken at the next edge starts
                                      a second run while ``DONE`` is 1 instead of being
                                      refused. The host keeps both lanes disabled and makes
                                      no further BIST request from a BIST request until it has
                                      reset the ``clk`` domain.
5         ``0x5D05``  ``0x55D47001``  Nothing that the host can see: the core ring's two loops
                                      stand 3 um apart on TopMetal2, against the 5 um of the
                                      kit's recommended rule TM2.bR.
6         ``0x5D05``  ``0x55D47001``  the release: as this specification gives
========  ==========  ==============  =========================================================

Revisions 5 and 6 leave the host no rule of its own beyond those of the
sections above: each rule that an earlier revision needed is gone, because
the case that it covered now has the one outcome given under Where requests
meet, Resets and Test access port.

Speed grades
------------

The chip comes in two speed grades with the same pads, bond order, pin
shapes and function. The 111 MHz grade is revision 6 built for a sensor that
forwards a 111 MHz clock. Only the timing at the pins differs:

==============================================  ==============  ==============
item                                            100 MHz part    111 MHz grade
==============================================  ==============  ==============
``clk`` period (functional and BIST)            10.0 ns         9.0 ns
event inputs valid after ``clk`` rises          1.0 to 4.5 ns   0.9 to 4.1 ns
status pins stable between update edges         20 ns           18 ns
status clock-to-output into 10 pF               8 ns            8 ns
scan shift, SPI clock, TCK                      25, 25, 20 MHz  25, 25, 20 MHz
==============================================  ==============  ==============

``ID`` and the IDCODE are ``0x5D05`` and ``0x55D47001`` in both grades, so no
register tells them apart.

The 512-column part
-------------------

The 512-column part is the same processor built for the 512-column sensor
of the same family. That sensor forwards the same 100 MHz clock with 21-bit
events, whose column has 9 bits, so the part keeps the 100 MHz part's timing
at the pins, its reset outcomes and every rule of this specification except
where a section names the 512-column part. Its first version has revision
4's function, so the differences listed under Revisions for revisions 1 to
3 do not apply to it. The sections above give each difference where it
belongs, and this table collects them:

=====================================  ============================  ===================================
item                                   256-column parts              512-column part
=====================================  ============================  ===================================
pads                                   77, 61 signal                 79, 63 signal
column pins                            ``ev*_col[7:0]``              ``ev*_col[8:0]``
histogram banks of 64 columns          four, ``col[7:6]``            eight, ``col[8:6]``
``SKEW1``                              ``0x1100`` .. ``0x11FF``      ``0x1200`` .. ``0x13FF``
``SPECTRUM``                           ``0x2000`` .. ``0x23FF``      ``0x2000`` .. ``0x27FF``
``BANK_MASK``, ``BANK_MASK_NOW``       bits 3:0                      bits 7:0
macros under BIST, fail bits           11, in ``BIST_RESULT``        20, with ``BIST_RESULT_HI``
MBIST register                         16 bits                       24 bits
boundary register                      41 cells                      43 cells
``ID``, IDCODE                         ``0x5D05``, ``0x55D47001``    ``0x5E01``, ``0x15D48001``
frame drain                            at most 4,200 cycles          about 2,100, at most 4,200 cycles
partial load for the power targets     two of four banks masked      four of eight banks masked
=====================================  ============================  ===================================

At partial load the host masks one half of the banks (``BANK_MASK`` =
``0x0F`` or ``0xF0``) and the lanes offer events at half their full rate.
The requirements' partial load masks two banks of the 256-column parts'
four; on this part the same case is taken as half the banks, so that the
ratio to full load compares like with like. Two of eight banks masked would
be a lighter load than the requirements' case. A
bank that is masked in both the current and the finished frame enables
neither of its macros.

Telling the parts apart
~~~~~~~~~~~~~~~~~~~~~~~

No register holds the column count. A host reads ``ID`` and looks at bits
15:8, which are ``0x5D`` on every 256-column part and ``0x5E`` on the
512-column part. The low byte alone cannot tell them apart, because it holds
a 256-column part's revision and the 512-column part's version, and both
count from 1 (``0x5D01`` and ``0x5E01``). A host that reads ``0x5E01`` uses the
512-column map: ``SKEW1`` at ``0x1200``, eight mask bits and
``BIST_RESULT_HI``.

A boundary-scan tester reads the IDCODE, which Test-Logic-Reset selects,
before it shifts a boundary register, since the register's length depends on
the part. The part number (bits 27:12) is ``0x5D47`` or ``0x5D48``, and the
version field (bits 31:28) carries the revision or the version, as the low
byte of ``ID`` does.

==============================  ==========  ==============  ===========  ========  =====
part                            ``ID``      IDCODE          part number  boundary  MBIST
==============================  ==========  ==============  ===========  ========  =====
256 columns, revisions 5, 6     ``0x5D05``  ``0x55D47001``  ``0x5D47``   41 cells  16
512 columns, version 1          ``0x5E01``  ``0x15D48001``  ``0x5D48``   43 cells  24
==============================  ==========  ==============  ===========  ========  =====
