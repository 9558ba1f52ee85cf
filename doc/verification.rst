Verification
============

Sundial-TGH is verified from its pins. The top-level testbench ``sundial_tb``
drives both event lanes, an SPI host and a TAP host, watches the status pins,
and compares every SPI read with a reference model written from the
Sundial-TGH interface specification. A second testbench, ``latency_tb``, holds
one lane and one bank and measures the one figure that the pins cannot show.

Testbench
---------

==========================  ============================================================
file                        contents
==========================  ============================================================
``model/sundial_model.sv``  reference model, package ``sundial_model``
``tb/sundial_pins.sv``      the chip's input pins as an interface
``tb/sundial_bench.sv``     hosts, event driver, status monitor and runs, package
                            ``sundial_bench``
``tb/sundial_tb.sv``        the chip, its clock and the watchdog (top ``sundial_tb``)
``tb/latency_tb.sv``        one lane and one bank (top ``latency_tb``)
``tb/power_up_tb.sv``       the chip clocked before its first reset (top ``power_up_tb``)
==========================  ============================================================

The core clock runs at ``+period_ns`` (10 ns when it is absent). The SPI host
uses mode 0 at 40.1 ns and the TAP host runs at 50.3 ns. Both start each
transfer at a random phase, so the three clocks never keep a fixed relation.
The BIST probes of the ``bist_table`` run, of the four revision 3 runs and of
``bist_swap`` are the one exception (see BIST and the skew tables, Revision 3
and Revision 4, below).
Every SPI frame raises ``spi_cs_n`` half a period after its last rising edge,
which is the earliest time the specification allows. Event pins change 2.5 ns
after a rising ``clk`` edge. All random choices come from the testbench's own
generator seeded by ``+seed``, so every simulator sees the same stimulus.
Both resets start low, rise for a few cycles and fall again before a run
begins, and ``spi_cs_n`` falls and rises once while ``rst_n`` is low. A
simulator applies an asynchronous reset on its falling edge, and the outputs
of the reset synchronizers have none until they have been high once. Without
the ``spi_cs_n`` pulse the SPI framing would keep its start state, and a start
from random flop values drives ``spi_miso`` outside the data bits.

The model takes every event that the testbench drives and every register word
that it writes. It keeps the register map, the skew tables, the tracker with
its n+8 rule, the frame settings, the counters and the spectrum store, and it
predicts every register read, counter and spectrum word. It also knows when a
BIST holds the macros, and then refuses a skew table access as it refuses one
to an enabled lane, and a ``SPECTRUM`` part 0 read with ``TABLE_REFUSED``.
It keeps the response register, which every read command loads, the two
that each burst fetches ahead included, and which a refused part 0 read
returns again. Told that a BIST request is taken in a given cycle, it starts
the run or refuses it by the rule of the MBIST register, a ``CTRL`` write
taken in that cycle that enables a lane included, and it refuses every
access reported after that for the same cycle. Told how many edges before
the edge at which ``rst_n`` acts a write was taken, it keeps the write from
one edge on and drops it otherwise. ``ID`` and the IDCODE come from its
revision number, 5 on the 256-column parts. After a BIST that ended by itself
it expects 0 in every word of the spectrum store and of the tables, and in
every word that the drain of the frame collected during the run writes. The
model cannot see cycles at the pins, so the testbench tells it the order in
which a probe's request, access and reset met. It does not predict
when a swap happens. The testbench tells it each swap as it sees ``status[1]``
rise at update edge u, and the model keeps every split edge from u-8 to u
(section Frames) until spectrum words rule them out. A swap with events inside
that window must keep the edges and the mask of the frame before it, so that
the counters do not depend on the split. Where the specification leaves an
outcome to timing, the model gives counters as ranges and leaves the affected
spectrum words unchecked. That happens in the one-bank run (which of lane 1's
events a full queue loses), near the end of a clear (whether an event is still
discarded) and at the edges of an EXTEST window. Each run prints how many
words it could not check.

The status monitor learns the update parity from ``status[3]`` after
``rst_n`` and then samples the pins only on the edges between updates, as a
receiver must. It fails when any pin moves off an update edge or more than
8 ns after one, and when ``status[3]`` misses an update edge. It also fails
when ``status[1]`` stays high for more than 4,200 cycles, the longest drain
that the specification allows. The parity is kept across a soft reset. READY
must stay low for 1,024 cycles after each reset, because the histogram clear
comes before it. From the start of a BIST until the next reset the monitor
also fails at every edge at which ``status[0]`` reads 1, and the model refuses
READY over the same time (see Revision 5).

Runs
----

Nineteen runs are selected by ``+test=NAME``, and ``+test=A,B`` runs A and then
B in one simulation, each from a reset of both domains. Each simulation ends
with ``BENCH PASS`` as its last line or prints ``BENCH FAIL`` with the reason.
The sign-off allows twelve runs, so its twelfth run is
``+test=bist_table,bist_spectrum,bist_lane,bist_trst,reset_table,bist_swap,bist_ready,bist_second``.
The later runs of a list reuse the offsets that the first of them measured,
and a run alone measures its own.

=================  ==============================================================  ==============  ==============================
run                cases                                                           review, rule    figures
=================  ==============================================================  ==============  ==============================
``workload``       both lanes offer an event every cycle at independent uniform    R3, R7, R9,     ``events_per_kcycle``,
                   columns, every event inside the window of random edges;         R13, Frames     ``frame_cycles``,
                   weights and gate are random; a swap while the lanes run; exact                  ``full_load_start_ns``,
                   counters and all 256 spectrum words of the frames on both                       ``full_load_end_ns``
                   sides of the swap
``onebank``        every bank in turn takes both lanes for 1,000 cycles, lane 0    R7, R13         ``onebank_events_per_kcycle``
                   on its even columns and lane 1 on its odd ones; a full queue
                   frees one place a cycle and lane 0 comes first, so lane 1 may
                   lose events and lane 0 never does; a swap while the third
                   bank's queue is full, so that queued events meet it; binned
                   plus lost equals offered, some loss and ``EVENT_LOST``; with
                   the gate over all 32 bins the gate fields of both frames add
                   up to ``CNT_BINNED``, and lane 0's columns are exact; 1,007
                   events binned per 1,000 cycles
``samebin``        alternating bins of one word; one bin every cycle; both lanes   R2, R13         none
                   on one bin, and on both halves of one word, in one cycle; two
                   words of one bank in turn; a random mix; over 65,535 hits on a
                   gate bin and on the top tail bin (weight 255); the counter
                   holding register across a change of the high word; one bin on
                   consecutive edges across a swap; a later frame in the reused
                   buffer
``resets``         each reset alone in mid-traffic: ``spi_cs_n`` at the earliest   R4, R5, R8,     none
                   time after a swap command (taken once), a write read back at    Resets
                   once and a partial word; a soft reset while a drain runs, then
                   the next frames at once, events across READY, skew and
                   spectrum kept; ``rst_n`` over a write on the wire (discarded)
                   and over an IDCODE shift (the TAP is untouched); ``trst_n`` in
                   a shift, then IDCODE; Test-Logic-Reset right after a BIST
                   request (runs once); ``trst_n`` right after a BIST request
                   (runs once or not at all); a reset, new skew tables and exact
                   spectra after BIST
``host``           reset values of the whole map to ``0x007F``; unmapped words     R1, R14,        none
                   read 0 and set ``ADDRESS``; a word fetched ahead and not        Registers,
                   shifted out has no effect; every writable field, reserved       Frames
                   bits, sign extension of ``EDGE``, writes to read-only
                   registers; an unknown command byte; skew table writes and
                   reads refused and flagged while the lane is enabled;
                   ``CLEAR_COUNTERS`` and ``CLEAR_FLAGS``; single events far
                   apart; the frame timer; a held swap with ``status[2]``, two
                   merged requests and the collecting frame taking events until
                   the swap is taken
``frames``         settings double-buffered, the fitter taking the finished        R1, R12,        none
                   frame's edges, weights and window, spectrum reads while the     Frames
                   fitter writes (each word whole, old or new),
                   ``SPECTRUM_FRAME``
``tracker``        epochs of four reference photons with filter shift 1, both      Pulse tracker,  none
                   lanes, lane 0 first; after each epoch end a probe event at      Resets
                   edges n+6 to n+9, each in its own column, whose gate
                   membership differs between the old and the new centroid;
                   background events every cycle; ``CENTROID``; tracking off and
                   on again; rounding towards minus infinity; a soft reset while
                   epochs are under way; an ``rst_n`` pulse shorter than a cycle
                   at each edge from n to n+9 after an epoch's last photon, after
                   which ``CENTROID`` keeps its reset value
``masks``          bank 2 masked, then unmasked while bank 1 is masked at one      R8, R12,        none
                   swap, then every bank unmasked; events of an unmasked bank      Frames
                   counted as masked until its clear ends; a masked bank's
                   finished frame written as zeros; a newly masked bank's
                   finished frame drained
``tap``            IDCODE after ``trst_n``, instruction capture ``0101``, BYPASS   R8, R10, Test   none
                   and an unused opcode, the IDCODE register's length, shifts      access port,
                   paused halfway; SAMPLE captures the pins in the documented      Scan
                   order; EXTEST feeds the core from the update stage and not
                   from the pins, into bins one unit wide, first with a pattern,
                   then with its complement and then with ref set, so that every
                   data cell updates to both values; BIST refused with either
                   lane enabled; BIST through the MBIST register (``0x6000``,
                   also over SPI); a scan shift in test mode in which each status
                   pin repeats its scan input after a fixed delay (0 in RTL, the
                   chain's length in a netlist); a reset and exact spectra after
                   it
``idle``           lanes enabled and no events, with a window as long as a drain   R9, power       ``idle_start_ns``,
                   measured in the same run                                        targets         ``idle_end_ns``
``partial``        banks 2 and 3 masked, each lane offers an event on half the     R9, power       ``partial_start_ns``,
                   cycles at uniform columns, a window from the start of a drain   targets         ``partial_end_ns``
                   as long as a drain of an unmasked frame
``bist_table``     ``ID`` and IDCODE of the revision; a read and a write of each   R23,            none
                   lane's table in the middle of a BIST, each refused and          Registers,
                   flagged, while events arrive at both lanes' pins; ``trst_n``    Resets,
                   during a BIST, which goes on to ``0x6000``, with IDCODE and     Where requests
                   refused accesses after it; sweeps of one access per BIST        meet,
                   around the start and around the end of a BIST (below);          Revisions
                   BISTs ended by ``rst_n`` and by ``SOFT_RESET`` with table
                   writes and reads carried out at once after them; a BIST
                   request that meets a soft reset; every table read back after
                   its refused writes; no event counted
``bist_spectrum``  ``ID`` and IDCODE; a burst of ``SPECTRUM`` parts 0 to 2 whose   R33,            none
                   part 0 is taken at offsets s-2 to s+1 and e-2 to e+1, each      Registers,
                   after a frame that fills the store and a part 0 read that       Where requests
                   loads the holding register: refused from s-1 to e-1 (part 0     meet,
                   returns the response of the read before it, parts 1 and 2       Revisions
                   the holding register, ``FLAGS`` ``0x0002``) and carried out
                   otherwise; no flag from the part 0 read fetched ahead of each
                   burst; bursts in the middle of a BIST and after ``trst_n`` in
                   it, refused, with the MBIST register busy and then
                   ``0x6000``; reads carried out at once after a soft reset that
                   follows a whole BIST (every word 0) and after BISTs ended by
                   ``rst_n`` and ``SOFT_RESET``; events at both lanes' pins
                   throughout
``bist_lane``      ``ID`` and IDCODE; a ``CTRL`` write with a BIST request, at     R40, Test       none
                   s-2 (the lane already enabled refuses it), at s-1 with each of  access port,
                   1, 2 and 3 (refused: ``REFUSED`` in the MBIST register and in   Where requests
                   ``BIST_RESULT``, and the lanes count exactly while events       meet
                   arrive at both), at s-1 with 0 and at s (the BIST runs, and a
                   lane enabled in it counts nothing); lanes enabled after the
                   reset that ended that run, with exact counters and spectra
``bist_trst``      ``ID`` and IDCODE; ``trst_n`` falling in the cycle before the   R38, Resets,    none
                   accepting cycle, in it and after it, while a read of lane 1's   Where requests
                   table, a write of lane 0's table or a ``SPECTRUM`` part 0 read  meet
                   is taken in the accepting cycle: the request discarded and the
                   access carried out, then the BIST running and the access
                   refused and flagged; ``BIST_BUSY``, the MBIST register and
                   ``BIST_RESULT`` after each, and a whole run to ``0x6000`` with
                   IDCODE when ``trst_n`` falls in the accepting cycle
``reset_table``    ``ID`` and IDCODE; a skew table write of each lane with         R39, Resets,    none
                   ``rst_n`` acting one edge before the edge that takes it         Where requests
                   (discarded), at that edge (lost), one edge after it (written    meet, Status
                   whole) and two edges after it, read back once READY shows; the  pins
                   status pins change at the edge at which ``rst_n`` acts and not
                   before; no event counted
``bist_swap``      ``ID`` and IDCODE; a BIST with both lanes disabled and          Frames, Where   none
                   ``COMMAND.SWAP`` written 500 to 4,800 cycles after its          requests meet,
                   request, then after a reset a BIST that starts inside the       Test access
                   first period of a 1,500-cycle frame timer: the swap is held     port
                   (``SWAP_PENDING`` 1, ``DRAIN_BUSY`` 0, ``FRAME_COUNT`` 0)
                   until ``BIST_BUSY`` falls and taken within 16 edges after
                   it; the MBIST register and ``BIST_RESULT`` in the cycles
                   around the end; every ``SPECTRUM`` word and some table words
                   0 after the run, the drain after it within 4,200 cycles
``bist_ready``     ``ID`` and IDCODE; tracking on with one reference photon an     Events, Test    none
                   epoch; a BIST with both lanes disabled, then ``CTRL`` 3 in the  access port,
                   run and an event on both lanes every cycle, lane 0 always a     Where requests
                   reference photon, until 400 cycles after the run;               meet
                   ``status[0]`` 0 at every edge from S + 4 to the reset; STATUS
                   in the run and in the cycle after DONE rises; ``CNT_REF`` and
                   ``CENTROID`` as before the run; the MBIST register; after the
                   reset the lanes count again
``bist_second``    ``ID`` and IDCODE; seven BISTs, each from a reset, with a       Test access     none
                   second request taken at S + 10,250 to S + 10,256: refused, no   port
                   second run (``BIST_BUSY`` 0), the MBIST register and
                   ``BIST_RESULT`` ``0x7000``, and one ``BIST_RESULT`` read in
                   the cycle after the edge that takes the request
=================  ==============================================================  ==============  ==============================

The full-load window runs from the update edge at which ``status[1]`` rises
after the workload's second swap to the one at which it falls, with both lanes
offering an event every cycle throughout. The idle and partial windows have
the length of a drain of an unmasked frame, measured from the status pins in
their own run, so the three windows agree to within the two-cycle resolution
of the status pins.

``latency_tb`` connects a receiver, a gate unit, the crossbar and one bank with
their root clock gates as in the core. It loads the skew table, waits for the
bank's clear and then drives 200 single events, each after the pipeline has
gone idle. For each event it checks the word and half that port A of the
collecting buffer's macro wrapper writes, and the new count. The latency is
counted in edges from the capture edge, numbered 1, to the edge at which port
A takes the write. ``FIGURE latency_cycles`` is the worst event, and the goal
is 9.

BIST and the skew tables
------------------------

A BIST takes the skew tables for about 11,000 cycles, and revisions 2 and 3
refuse a table access when, in the cycle that takes it, a BIST is running or its
request is accepted. The cycle in which the TAP's request is accepted cannot
be seen at the pins, so the ``bist_table`` run finds the start and the end of
a BIST by sweeping. Each probe is a BIST of its own with one SPI access in it.
Its Update-DR falling ``tck`` edge and the last command bit of its access
(edge 24 of a read, edge 40 of a write) both come 3 ns after a rising ``clk``
edge, and the offset of a probe is the number of ``clk`` periods from the one
to the other. Both crossings then take the same edges in every probe, so one
offset more is one cycle later.

A STATUS read at offset k returns ``BIST_BUSY`` of the cycle that takes it.
At the start, the first offset at which it reads 1 is s, so the request was
accepted in the cycle that an access at s-1 is taken in. A table access must
be carried out up to s-2 and refused from s-1. At the end, the first offset
at which STATUS reads 0 is e, and a table access must be refused up to e-1
and carried out from e. Every access must be whole, one way or the other.

======  ===========================================  ====================================
access  carried out                                  refused
======  ===========================================  ====================================
read    returns the table word, ``FLAGS`` 0          returns 0, ``FLAGS`` ``0x0002``
write   the new word reads back, ``FLAGS`` 0         the old word reads back, ``FLAGS``
                                                     ``0x0002``
======  ===========================================  ====================================

Any other outcome fails as neither. The four accesses are a read and a write
of each lane's table.

=======  ================================================  ======================================
sweep    STATUS reads                                      table accesses (each a BIST of its own)
=======  ================================================  ======================================
start    offsets -6 to 6                                   four kinds at s-4 to s+1 (24 BISTs)
end      bisection from the reference BIST's 202-cycle     four kinds at e-2 to e+1 (16 BISTs)
         bracket (8 BISTs), then e-2 and e+1
=======  ================================================  ======================================

Because a BIST overwrites the tables, "unchanged" needs care. In the start
sweep we write the column just before each probe and cut the BIST with
``rst_n`` 217 cycles after Update-DR (51 SPI periods and 12 cycles), once the
FLAGS read has ended. March C-
makes one access a cycle and its first element writes one end of a table
before the other, so a calibration BIST cut at the same edge shows which end
is still untouched (columns 248 to 255 here). The sweep uses column 250. The
specification does not say what a whole BIST leaves in a table. The run reads
it after a reference BIST with no table access (``0x0000`` in every column
read) and holds every later BIST to it, both in the end sweep and in the
16 columns of each table around the mid-run accesses.

In the RTL the sweeps give s = 0 and e = 10,251. After a whole BIST every
word reads 0, which is also the engine's last read, so a read in the end
sweep that the chip drops looks like one carried out. The writes of the same
sweep catch such a drop. In the sign-off's simulator the run takes about
4.5 s, and the twelve runs take 14 to 16 s together against 10.9 s for the
eleven before it. Our simulator takes about 11 s for the run.

``make bench-netlist BENCH_NETLIST=path BENCH_RUN=name`` runs one run on a
gate-level netlist with the kit's models, and ``BENCH_ARGS=+max_failures=200``
lists every failing check. On revision 2's synthesized netlist ``bist_table``,
``host`` and ``tap`` pass (``bist_table`` in 30 s). On revision 1's final
netlist ``bist_table`` fails with 37 failures, as it must:

==========================================  ==========================================================
check                                       revision 1
==========================================  ==========================================================
``ID``, IDCODE                              ``0x5D01`` (read twice), ``0x15D47001`` (shifted twice)
start sweep, offsets -4 to -2               carried out, as expected
start sweep, offsets -1, 0 and 1            every kind neither: reads return 0 and writes are dropped,
                                            with ``FLAGS`` 0 (12 failures)
mid-run accesses, and after ``trst_n``      ``TABLE_REFUSED`` missing from all five FLAGS reads, which
                                            the model and four checks by name report, and two reads
                                            return ``0xFFFF`` (11 failures)
end sweep, offsets e-2 and e-1              reads return 0 with ``FLAGS`` 0, taken as carried out
                                            (4 failures), writes dropped with ``FLAGS`` 0 (4 failures)
end sweep, offset e                         writes dropped with ``FLAGS`` 0 (2 failures), reads pass
end sweep, offset e+1                       carried out, as expected
accesses after ``rst_n``, ``SOFT_RESET``    carried out, as expected
==========================================  ==========================================================

On the same netlist the ``host`` run fails only on its five ``ID`` reads and
the ``tap`` run only on its three IDCODE checks, and ``frames`` passes.

``make refusal-faults`` plants three faults of the refusal in copies of the
RTL and passes only when ``bist_table`` fails on each copy and passes on an
unchanged copy, in our simulator from an unknown start. It takes about 35 s.

==========================  ==================================================  ==========================================
case                        fault                                               first failure
==========================  ==================================================  ==========================================
``refusal_no_busy``         the register file does not refuse while             start sweep, read of lane 0 at offset 0
                            ``BIST_BUSY`` is 1                                  neither carried out nor refused
``refusal_no_starting``     the register file does not refuse in the cycle      start sweep, read of lane 0 at offset -1
                            that accepts the request                            neither carried out nor refused
``refusal_gate_hold``       the gate unit holds a table access back until its   end sweep, write of lane 0 at offset e
                            engine is idle, not only while the run is 1         neither carried out nor refused
==========================  ==================================================  ==========================================

Revision 3
----------

Revision 3 gives one outcome to four meetings that revision 2 left to the
host (review rows R33 and R38 to R40), and each has a run of its own. They use
the probes of ``bist_table``: every probe is a BIST of its own, with its
Update-DR edge at offset 0 and its SPI access or reset pin placed a whole
number of ``clk`` periods from it. E0 is the last ``clk`` edge before offset
0. The accepting cycle cannot be seen at the pins, so each run first measures
two numbers, and every probe then shows by its outcome that it met that cycle.

* s, as in the start sweep. An access at offset s-1 is taken in the
  accepting cycle.
* The take delay d. An SPI command whose last bit comes at offset k is taken
  at edge E0 + k + d. The specification ties a ``CENTROID_INIT`` write taken
  at edge w to the events captured from w + 1 on, so we write it at offset 0
  while lane 0 takes one event a cycle from E0 - 8 to E0 + 20, each in a
  column of its own. Every event is binned with the old centroid and falls
  below the window with the new one, so ``CNT_GATED`` gives w. The reset
  after it clears the new centroid and the counters.

A reset pin falls 0.4 of a period after an offset, 3 ns before the next edge,
and both resets reach the ``clk`` domain at that edge. The request is
accepted at E0 + s - 1 + d, so ``trst_n`` at offset s - 2 + d falls in the
accepting cycle, and a write at offset 0 is taken at the last edge before an
``rst_n`` fall at offset d. In the RTL, s = 0 and d = 4, at 10 ns and at 9 ns
alike. The end of a run is taken from the specification, e = s + 10,251, and
two STATUS probes confirm it (BIST_BUSY reads 1 at e-1 and 0 at e).

The take delay is measured with lane 0 enabled and the skew of only its 29
columns written. The event pins therefore stay quiet after the measurement
until ``rst_n`` has fallen, and the random events resume after the reset.
The first form of the run restarted them before the reset, so a ``clk`` edge
in the random wait before the fall sent an event into a column of unknown
skew, and the model stopped with ``lane 0 column 210 has no known skew``. That
depends on the phase of the wait and not on the period. Over seeds 1 to 9 it
happened with seeds 1, 3, 6 and 7 at 9 ns and with seeds 6, 7 and 9 at 10 ns,
and the present form passes all of them at both periods.

=================  ===================================================  ==============================================
run                probe                                                what shows that it met the cycle
=================  ===================================================  ==============================================
``bist_spectrum``  ``SPECTRUM`` parts 0 to 2, part 0 taken at s-2 to    carried out at s-2 and refused at s-1, where
                   s+1 and at e-2 to e+1                                a STATUS read still sees BIST_BUSY at 0
``bist_lane``      ``CTRL`` write at s-2, s-1 and s                     at s-1 a write of 1, 2 or 3 refuses the
                                                                        request and a write of 0 lets it start
``bist_trst``      ``trst_n`` at s - 3 + d to s - 1 + d, an access      at s - 3 + d the request is discarded and the
                   taken at s-1                                         access carried out, one offset later the run
                                                                        starts and the access is refused
``reset_table``    ``rst_n`` at d-2 to d+1 after a table write at       lost at d-1 and written whole at d, and the
                   offset 0                                             status pins change at the edge after the fall
=================  ===================================================  ==============================================

The ``bist_trst`` probes give an outcome that the take delay predicts from a
different rule, so they also check the calibration: a take delay one edge
off moves the first refused access to another offset.

A BIST overwrites the spectrum store, so each ``SPECTRUM`` probe first
collects a frame of 3,000 cycles into columns 137 and 201 (banks 2 and 3),
with column 137 chosen twice as often and each lane at 40%, so that bank 2
takes about one event in two cycles and its queue never overflows. A part 0
read of column 137 then loads the holding register with a word that differs
from column 201's in all three parts, and a read of ``BANK_MASK_NOW`` leaves
``TRK_CTRL``'s ``0x0240`` in the response register, since the SPI target
fetches two words ahead. The probe reads parts 0 to 2 of column 201 in one
burst, and ``FLAGS`` after it.

The counts are random, and two gate counts 256 apart still give the same
part 1, which holds the low byte of the gate count and the top byte of the
signal. Such a frame is collected again, up to three times, and the run fails
if the two words never differ in every part.

========  ===============================================  ==========================================
probe     carried out                                      refused
========  ===============================================  ==========================================
parts     column 201's word (0 after a whole BIST), and    part 0 reads ``0x0240`` again, parts 1 and
0 to 2    so parts 1 and 2 change with part 0              2 column 137's word from the holding
                                                           register
FLAGS     0                                                ``0x0002``
========  ===============================================  ==========================================

Each burst also fetches part 0 of column 202 ahead and never shifts it out.
At s-2 that read meets the running BIST and is refused, and ``FLAGS`` must
still read 0. The model predicts part 0 and ``FLAGS`` once the testbench has
told it whether the request was taken before the read. In the ``bist_lane``
run the events pause around the ``CTRL`` write, as for every guarded write,
and arrive at both lanes from 12 cycles after its last bit on.

On revision 2's RTL (the files of ``rtl/revision2`` in a copy of ``rtl``)
every new run fails, and each one also on its own case and not only on
``ID`` and IDCODE. The runs were made in the sign-off's simulator with
``+max_failures=200``.

=================  ========  ================================================================
run                failures  besides the 2 ``ID`` reads and the IDCODE shifts
=================  ========  ================================================================
``bist_spectrum``  18        at s-1, s and s+1 part 0 returns the stored word with ``FLAGS`` 0;
                             mid-run bursts return the engine's data in every part and leave
                             ``FLAGS`` at 0, also after ``trst_n``; at e-2 and e-1 the reads
                             are carried out
``bist_lane``      16        with 1, 2 and 3 at s-1 the BIST starts: STATUS shows BIST_BUSY,
                             ``BIST_RESULT`` and the MBIST register read ``0x8000``, no event
                             is counted (four checks each)
``bist_trst``      13        with ``trst_n`` at s - 2 + d the request is discarded: the table
                             read, the table write and the ``SPECTRUM`` read are carried out,
                             BIST_BUSY stays 0 and the MBIST register and ``BIST_RESULT`` read
                             ``0x0000``; one offset later the ``SPECTRUM`` read is carried out
                             (R33)
``reset_table``    22        the write taken at the last edge before ``rst_n`` falls is dropped
                             in both lanes, and at all eight falls the status pins change at
                             once (two checks each)
=================  ========  ================================================================

At e and e+1 the ``SPECTRUM`` reads pass on revision 2 as well, which is
expected (see Not covered). The same list at the 111 MHz grade's 9 ns clock
fails on revision 2 with the same counts, as one simulation with
``+max_failures=200``, in our simulator from an unknown start and in the
sign-off's simulator. ``bist_table`` fails there only on its 4 ``ID`` and
IDCODE checks.

``make errata-faults`` plants one fault in each new RTL term and runs the
four runs as one list, in our simulator from an unknown start, as
``refusal-faults`` does. It passes only when the runs fail on every fault
and pass on an unchanged copy, and on the ``errata_store_read`` copy, which
no pin can tell from the unchanged one. It takes about a minute.

==========================  ==================================================  ==========================================
case                        fault                                               first failure
==========================  ==================================================  ==========================================
``errata_spectrum_gate``    the register file reads the store for a part 0      part 0 at s-1 returns the stored word
                            read during BIST, though it still flags it
``errata_spectrum_flag``    a refused part 0 read sets no flag                  part 0 at s-1 refused with ``FLAGS`` 0
``errata_lane_enabling``    the enabling ``CTRL`` write does not refuse the     STATUS shows BIST_BUSY after a write of 1
                            request                                             at s-1
``errata_store_read``       the store holds a read back until its engine is     none, the runs pass (see Not covered)
                            idle, as in revision 2
``errata_tap_reset``        ``trst_n`` reaches the request's synchronizer at    table read at s-1 carried out with
                            once, as in revision 2                              ``trst_n`` in the accepting cycle
``errata_core_reset``       ``rst_n`` reaches the domain's registers at once,   the write of lane 0 taken at the last edge
                            as in revision 2                                    before ``rst_n`` falls is dropped
``errata_hard_reset``       ``rst_n`` reaches the command hand-over, the        the status pins change as ``rst_n`` falls
                            response and the status pins at once
==========================  ==================================================  ==========================================

In the sign-off's simulator the list of five runs takes 5.1 s of processor
time, and the twelve sign-off runs 14.4 s together. The four new runs alone
take about 3.5 s in it and about 7 s in our simulator.

Revision 4
----------

Revision 4 mends two faults that every earlier revision has (section
Revisions of the Sundial-TGH interface specification). A frame swap
requested while a BIST ran was taken at once, so its drain and clear met the
macros under test. DONE rose at the edge at which BUSY fell and PASS and the
fail bits loaded, so a Capture-DR that met that edge could read DONE beside a
stale PASS. The ``bist_swap`` run checks both from the pins, and a monitor of
the MBIST result checks the second at the end of every BIST of every run
where the testbench may probe the RTL.

``bist_swap`` comes last in the list and reuses its s and d (see Revision 3),
or measures them when it runs alone. It makes two BISTs, each after a reset,
with both lanes disabled and random events at both lanes' pins. In the first
the host writes ``COMMAND.SWAP`` 500 to 4,800 cycles after Update-DR. In the
second ``FRAME_LEN`` is written as 1,500 during the clear after ``rst_n``
and the request follows as soon as READY shows, so the timer's first request
falls inside the run whichever edge the timer counts from. BIST_BUSY falls at
edge F = E0 + s - 1 + d + 10,251.

Until 1,000 cycles before F the run reads STATUS about every 580 cycles, and
each read must show BIST_BUSY and SWAP_PENDING at 1 and DRAIN_BUSY at 0.
``FRAME_COUNT`` must still read 0 and ``status[1]`` must not rise. The held
swap must show at ``status[1]`` within 16 edges after F and its drain must
end within 4,200 cycles. The run then reads STATUS, ``BIST_RESULT``, every
``SPECTRUM`` word, eight words of each table, ``FRAME_COUNT`` and
``SPECTRUM_FRAME`` against the model, which expects 0 in every word. In the
second case the timer keeps swapping until ``FRAME_LEN`` is written back to
0, which drains both buffers of every bank, and each of those drains is held
to the same limit.

Around F one TAP capture and one ``BIST_RESULT`` read in each case are aimed
at single cycles. A capture whose rising tck edge in Capture-DR comes at
offset m sees the result after edge E0 + m. A read whose last command bit
comes at offset k sees it after edge E0 + k + d - 1, in the cycle that takes
it.

======  ======================  =================  ======================================
case    probe                   result after edge  expected (MBIST register at 512 columns)
======  ======================  =================  ======================================
SWAP    ``BIST_RESULT`` read    F - 1              ``0x8000``
SWAP    MBIST capture           F                  ``0x2000`` (``0x200000``)
timer   ``BIST_RESULT`` read    F                  ``0x2000``
timer   MBIST capture           F + 1              ``0x6000`` (``0x600000``)
======  ======================  =================  ======================================

Together the two BISTs show BUSY up to F, PASS from F and DONE from F + 1.
The first case sees BUSY at 1 after F - 1 and at 0 after F, so a calibration
one edge off fails there and cannot pass a wrong DONE.

The monitor samples the MBIST result as the ``clk`` domain holds it (the
core's ``bist_result``, which the TAP captures) once between every two
``clk`` edges. When DONE rises at an edge at which BUSY, PASS or a fail bit
also changes, the testbench fails with a line such as ``DONE rose at edge
700302 with a change of BUSY PASS, MBIST result 8000 then 6000``. The probe is
compiled only with the define ``SUNDIAL_RESULT_PROBE``. The sign-off's design
check refuses a bench that reaches into the design, and a netlist has no such
path, so the sign-off and netlist runs leave the probe out. The last note of
each simulation says whether it was there. Without it the ``bist_swap``
probes are the only check of DONE. ``make result-probe`` runs the list of
BIST runs with the probe on the design's RTL (with ``PART=512`` at 512
columns) and fails unless the monitor saw DONE rise and never beside another
change, and ``make result-probe-fault`` runs ``bist_table`` on revision 3's
RTL, where the monitor must fail. CI runs all three.

The runs were made on the RTL before the mend and after it, in the simulator
with seed 1, a 10 ns clock, ``+max_failures=200`` and the probe. Before the
mend the 256-column RTL is design.json's list with ``sd_frame_ctrl``,
``sd_mbist_ctrl``, ``sd_regfile`` and ``sd_revision`` from rtl/revision3, and
the 512-column RTL is rtl/ as commit 6389663 left it. After the mend both are
the lists of design.json and design_512.json at commit 27d7432. The figures
are from the list run of six, SWAP case first and timer case second.

======================================  ===============================================  ===================================
check                                   before the mend, 256 / 512 columns               after the mend
======================================  ===============================================  ===================================
``FRAME_COUNT`` in the run              1                                                0
STATUS reads in the run                 DRAIN_BUSY 1 in every read, SWAP_PENDING 0 in    BIST_BUSY and SWAP_PENDING 1,
                                        every read (SWAP) or in 1 of 15 (timer)          DRAIN_BUSY 0
``status[1]`` rises                     8,745 / 8,071 and 10,033 / 10,031 cycles         3 edges after F
                                        before F
``status[1]`` high for                  9,758 / 10,108 and 11,046 / 12,068 cycles        1,038 / 2,062 cycles
MBIST capture after F                   ``0x6000`` / ``0x600000``                        ``0x2000`` / ``0x200000``
``BIST_RESULT`` read after F            ``0x6000``                                       ``0x2000``
``check_read_answered`` (fitter lanes)  fails from the swap on, 288 reports              holds
DONE beside another change (monitor)    at 38 of 38 BIST ends in the list run, and at    at none of the same 40
                                        the one in ``resets`` and in ``tap``
``SPECTRUM`` words after the run        0                                                0
======================================  ===============================================  ===================================

The first failures of the SWAP case before the mend, at 256 columns, read::

    BENCH FAIL bist_swap: SWAP in a BIST: FRAME_COUNT reads 1 while the BIST runs
    BENCH FAIL bist_swap: SWAP in a BIST: DRAIN_BUSY read 1 in 13 of 13 STATUS reads while BIST_BUSY was 1
    BENCH FAIL bist_swap: SWAP in a BIST: status[1] rose at edge 691557, 8745 cycles before BIST_BUSY fell
    BENCH FAIL bist_swap: DONE rose at edge 700302 with a change of BUSY PASS, MBIST result 8000 then 6000
    BENCH FAIL bist_swap: SWAP in a BIST: MBIST register captured 6000 in the first cycle after the run, expected 2000
    BENCH FAIL bist_swap: status[1] stayed high for 9758 cycles from edge 691557, longer than a drain may take (4200)

and the timer case adds ``BIST_RESULT read 6000 in the first cycle after the
run, expected 2000``. The 256-column RTL before the mend also fails on
``ID`` ``0x5D03`` and IDCODE ``0x35D47001`` in every run that reads them. In
the sign-off's simulator the same RTL stops at the first failure of
``check_read_answered``, 272,249 ns into ``bist_swap`` run alone, and with the
simulator's error limit raised the run prints the same lines. ``bist_swap``
alone on the synthesized netlist of the revision 1 base, run as
``bench-netlist`` runs it, fails with the same twelve lines of its two cases
besides ``ID`` ``0x5D01`` and IDCODE ``0x15D47001``, so the probes need no
path inside the design.

On the RTL after the mend ``signoff run`` with ``--only design,bench``
passes for signoff/sundial_chip.toml, signoff/sundial_chip_111.toml (9 ns)
and signoff/sundial_chip_512.toml, with 17 of 17 bench items each. All runs
take 15.3 s, 15.7 s and 24.7 s of simulation against 40 s. In the sign-off's
simulator ``bist_swap`` adds about 1 s to the list run at 256 columns and
3 s at 512, where the reads of every ``SPECTRUM`` word take most of it.
``--only coverage,mutants`` on signoff/sundial_chip.toml gives lines 99.66%
(1,157 of 1,161), branches 98.75% (551 of 558), and 29 of 30 and 20 of 20
mutants.

The specification's row for revision 3 says that the drain leaves
``SPECTRUM`` words other than 0 after the run, but none was seen. With
seeds 1 to 5 at 256 columns, and in a copy of the bench outside the
repository with the swap fixed at 500, 1,000 and 4,800 cycles, the drain
before the mend stalled until F, ended 1,013 cycles after it with the zeros
that the BIST had left, and every word read 0. The run would fail on
such a word, since the model expects 0, but on this RTL it fails on the
other checks instead.

Revision 5
----------

Revision 5 mends READY at the end of a BIST (section Test access port of the
Sundial-TGH interface specification). With S the edge that accepts a request,
BUSY falls at S + 10,251 and DONE rises at S + 10,252. In revision 4 the
register file loaded READY from BUSY and DONE alone, so READY was 1 for the
one cycle from S + 10,252 to S + 10,253. In that cycle a reference photon on
an enabled lane was counted in ``CNT_REF`` and reached the tracker,
``status[0]`` and ``STATUS.READY`` could show 1, and a BIST request taken at
S + 10,253 started a second run while DONE was 1.

Two runs look at that cycle from the pins. Both take s and d as the
revision 3 probes do (``calibrate_bist``), measured once in a simulation
and reused by the later runs of the BIST list, so that S = E0 + s - 1 + d
is known to the edge. The status monitor also holds
``status[0]`` at 0 from a run's start to the next reset in every run. The
two new runs arm it at S + 4, the first edge at which the pins can only show
READY of the run's second cycle or later. Every other run arms it when it
tells the model of a run, up to 16 edges late (``ready_hold_lag``). Only a
reset disarms it.

``bist_ready`` writes ``TRK_CTRL`` as ``0x0001`` (one photon an epoch, no
filter) so that a photon that reaches the tracker sets ``CENTROID`` to its
timestamp. It starts a BIST with both lanes disabled, writes ``CTRL`` = 3
1,000 cycles into the run and drives an event on both lanes every cycle,
lane 0 always a reference photon and lane 1 one in half the cycles, until
400 cycles after the run. The request is placed so that S + 10,253 is a
status update edge, so the pins load READY of the cycle after DONE rises. A
STATUS read aimed at that cycle (offset s + 10,252) must show READY,
DRAIN_BUSY and BIST_BUSY at 0. ``CNT_REF`` must read as before the run and
``CENTROID`` 0. After a soft reset the counters read 0 and, with the lanes
enabled once READY shows, count again.

``bist_second`` makes seven BISTs, each from a reset (``rst_n`` and
``SOFT_RESET`` in turn). The second request's Update-DR comes a whole number
of periods after the first's, at the same phase, so it crosses in the same
number of edges and is taken at S + 10,250 to S + 10,256. One
``BIST_RESULT`` read sees the cycle after the edge that takes it, which
shows the calibration as well: BUSY must be 1 up to S + 10,250, PASS from
S + 10,251 and DONE from S + 10,252. A take delay one edge off still leaves
S + 10,253 inside the sweep. After it STATUS must show BIST_BUSY at 0 twice,
and the MBIST register and ``BIST_RESULT`` must read DONE, PASS and REFUSED.
A request refused while a run goes on keeps REFUSED through the run's end,
and the model now does the same.

==================  =======================================  ==========================
request taken at    ``BIST_RESULT`` in the cycle after that  MBIST register afterwards
==================  =======================================  ==========================
S + 10,250          ``0x9000``                               ``0x7000`` (``0x700000``)
S + 10,251          ``0x3000``                               ``0x7000`` (``0x700000``)
S + 10,252 to       ``0x7000``                               ``0x7000`` (``0x700000``)
S + 10,256
==================  =======================================  ==========================

The runs were made with seed 1 and ``+max_failures=200``, at 10 ns in our
simulator and in the sign-off's, with the same outcome in both, and at 9 ns
in our simulator at 256 columns. Before the mend the 256-column RTL is design.json's list
with ``sd_mbist_ctrl``, ``sd_regfile``, ``sd_revision`` and ``sundial_core``
from rtl/revision4, and the 512-column RTL is design_512.json's list with
``sd_mbist_ctrl``, ``sd_regfile`` and ``sundial_core`` as commit 3d9c89f
left them. After the mend both are the lists of design.json and
design_512.json with revision 5's files.

================================  ==========================================  ==================
check                             before the mend, 256 and 512 columns        after the mend
================================  ==========================================  ==================
``status[0]`` after the run       1 at the update edge after DONE rises       0 at every edge
                                  (``bist_ready``)
STATUS in the cycle after DONE    ``0x0001`` (``bist_ready``)                 ``0x0000``
``CNT_REF`` after the run         2 (``bist_ready``)                          0
``CENTROID`` after the run        413, 196 at 9 ns (``bist_ready``)           0
request taken at S + 10,253       accepted: ``BIST_RESULT`` ``0x8000``,       refused, ``0x7000``
                                  STATUS ``0x0010``, MBIST register
                                  ``0x8000`` or ``0x800000``
                                  (``bist_second``)
the other six aims                refused, as in the table above              as in the table
================================  ==========================================  ==================

Before the mend ``bist_ready`` fails with these lines at both column counts,
and the 256-column RTL also fails on ``ID`` ``0x5D04`` and IDCODE
``0x45D47001`` at the start and end of each run, since the testbench expects
revision 5::

    BENCH FAIL bist_ready: status[0] reads 1 at edge 36844 after a BIST, before the reset that must follow it
    BENCH FAIL bist_ready: READY shown at update edge 36843 after a BIST, before the reset that must follow it
    BENCH FAIL bist_ready: STATUS read 0001 in the second cycle after the run, expected READY, DRAIN_BUSY and BIST_BUSY at 0
    BENCH FAIL bist_ready: after the BIST, lanes enabled: CNT_REF is 2, expected 0 to 0
    BENCH FAIL bist_ready: CNT_REF reads 2 after the BIST and 0 before it, so a reference photon was counted while READY was 0
    BENCH FAIL bist_ready: read of 000e gave 019d, expected 0000 (bits ffff)
    BENCH FAIL bist_ready: CENTROID reads 413 after the BIST, so a reference photon reached the tracker

and ``bist_second`` with these::

    BENCH FAIL bist_second: second request at S + 10253: BIST_RESULT read 8000 in the cycle after the edge that takes it, expected 7000
    BENCH FAIL bist_second: read of 0003 gave 0010, expected 0000 (bits ffff)
    BENCH FAIL bist_second: second request at S + 10253: STATUS 0010 shows BIST_BUSY, so a second run started
    BENCH FAIL bist_second: second request at S + 10253: MBIST register captured 8000, expected 7000 (DONE, PASS, REFUSED)
    BENCH FAIL bist_second: read of 000f gave 8000, expected 7000 (bits ffff)
    BENCH FAIL bist_second: read of 0003 gave 0010, expected 0000 (bits ffff)
    BENCH FAIL bist_second: second request at S + 10253: STATUS 0010 shows BIST_BUSY after the capture

where the 512-column RTL captures ``800000``. The aims at S + 10,252 and
S + 10,254 are refused there too, so the sweep brackets the one faulty
edge. Before the mend at 256 columns the list of BIST runs also fails once,
in ``bist_spectrum``, on ``status[0]`` after a whole BIST.

On the RTL after the mend ``signoff run`` with ``--only design,bench``
passes for signoff/sundial_chip.toml, signoff/sundial_chip_111.toml (9 ns)
and signoff/sundial_chip_512.toml, with 17 of 17 bench items each. In the
sign-off's simulator ``bist_ready`` takes 0.3 s and ``bist_second`` 0.9 s
of processor time at 256 columns (0.4 s and 1.2 s at 512), and the twelve
entries 16 s and 26 s. ``make result-probe`` passes on the same RTL at both
column counts (38 DONE rises, none beside another change), and so does
``make random-start`` at 256 columns. On the final netlists (``make
bench-netlist``, ``+period_ns=9.0`` on the grade) both new runs pass on each
part's revision 5 and fail on its revision 4, ``bist_ready`` with 10
failures and ``bist_second`` with 11, the lines above and the identifiers
(runs/eco_5.rst).

Revision 6
----------

Revision 6 is a top-metal change of the core ring (doc/plan.rst, Revision
6). Its netlist is revision 5's file, copied, and the sign-off's frozen
check holds every cell and connection of its layout to revision 5's, so the
netlist runs of revision 5 stand for it as they are. Its sign-off runs the
gate simulation on that netlist and the bench, coverage and mutants on the
revision 5 RTL, as for every revision. ``make bench-netlist`` was not run on
revision 6, since its netlist file is byte for byte revision 5's.

The change has a check of its own, on layout: ``make tm2-check`` measures the
kit's TM2.bR on the release GDS (scripts/tm2_wide_space.py), and ``make
tm2-check-fault``, a CI step, shows it failing on two 10 um TopMetal2 lines
3 um apart and passing at 5 um. On every revision 5 GDS it fails with the
two markers of the ring's TopMetal2 sides; on every revision 6 GDS it
passes (runs/eco_6.rst).

Assertions before the first reset
---------------------------------

The RTL carries concurrent assertions on its own hazards, such as the macro
rules, the status phase enable and the register file's command hand-over and
response, and an RTL run fails when one of them fails. Each is disabled while
its block's reset is asserted. Before the first reset the design holds no
defined state, so an assertion must not judge it there either.

The top-level testbench holds both resets low from time zero, so the first
clock edge already finds the chip in reset. ``power_up_tb`` covers the other
order. The clock runs for eight edges before ``rst_n`` and ``trst_n`` fall,
the resets are released six edges later, and two SPI reads of ``ID`` and
``CTRL`` follow. ``make random-start`` runs it for eight seeds, with every
register of the chip starting from a random value, the reset synchronizers
included. For the same eight seeds it also runs the top-level testbench's
resets and tap runs from a random start of the whole chip. A run fails on any
assertion, error or wrong read word.

The power-up run showed a wrong guard on ``response_stable_until_read``, which checks
that the register file's response register changes only after a read. It was
disabled while ``hard_rst_n`` was low, but before the first reset
``hard_rst_n`` is the output of a synchronizer flop with a random start value.
It could read high at the first edge, where ``$past`` has no earlier sample
and the register was compared with its type's default. A synchronizer that
starts with its last stage at 1 and its first at 0 also gives a one-cycle low
pulse, which clears the response register while the next edge already sees
``hard_rst_n`` high. All eight seeds failed at the first or second edge. The
register itself behaves as designed, so we changed only the property. It now
compares the response only between two samples that both saw ``hard_rst_n``
high. The run then passes for the eight seeds and for 100 more, and the
assertion still fails on a response register that loads without a read.

A random start of the whole chip under the top-level testbench failed on the
gate units' BIST_EN rule in the middle of the resets and tap runs, at the
same time for every seed (lane 1 at 57.2 us and 74.6 us, and for some seeds
lane 0 at 12.1 us and 68.0 us), while the four-state runs passed. Each time
is the first edge of the lane clock after the first reset, which the first
host write to that lane's skew table requests. The lane clock had taken one
edge before it, at 8.7 ns, while the random start held ``clock_request`` high
and the BIST engine's ``bist_enable`` at 1. The reset then cleared
``bist_enable`` and the lane clock stopped, so at the write ``$past`` still
returned the value from 8.7 ns, and the assertion saw BIST_EN fall next to a
write. BIST_EN had in fact been 0 for 57 us, with no macro clock edge in
between. Printing ``bist_enable`` at the first edge for eight seeds showed
that a lane fails exactly when it started at 1. In four-state simulation the
reset falls from X at time 0 and the lane clocks take no edge before the
first write, so the same fault of the assertion stays hidden there.

The RTL is right, and the rule was wrong to sample on a clock that can stop
over a whole reset. Both macro rules of the gate unit now sample on the
free-running clock, which is exact because every macro access also requests
the lane clock, and they judge only two samples with the unit's reset high.
The gate-unit runs of ``make random-start`` failed 14 of 16 before the change
and pass after it. Every top-level run now passes from a random start of the
whole chip (eight seeds for resets and tap, three for the others). An engine
changed to drop BIST_EN right after its last access still fails the resets
and tap runs, at the same edge as before.

With the whole chip starting random, the power-up run failed for 6 of the 8
seeds, and for 37 of 64 in a longer sweep, always before ``rst_n`` falls at
78 ns. The first failures are listed below (times are clock edges).

=============================  ====  =======  ==========================================
assertion                      seed  time     sampled values
=============================  ====  =======  ==========================================
``read_write_collision``       3     5 ns     ``stale_data`` 1, ``data_used`` 1
``increment_meets_clear``      3     5 ns     clear of both buffers beside an increment
``start_when_idle``            3     5 ns     ``start`` 1, ``running`` 1
``queue_bounded``              3     5 ns     ``outstanding`` 3 for a depth of 2
``no_command_while_pending``   4     5 ns     ``take`` 1, ``spectrum_read_pending`` 1
``read_answered``              4     25 ns    lane 3 waiting, no drain data
status two-cycle rule          7     15 ns    ``status_q`` 0011, then 0000
``done_only_while_draining``   9     5 ns     ``fit_done`` 1, ``drain_busy`` 0
``bist_enable_idle``           21    15 ns    BIST_EN 1, then 0, beside a BIST access
``drain_meets_event``          252   5 ns     drain and event read on one buffer
=============================  ====  =======  ==========================================

None of these states can be reached from a reset (the lane's count is two bits
wide but never passes 2), and the RTL behaves as designed in each case. The
guards were wrong in three ways. Before the first reset a synchronizer can
start at 1, so ``rst_n`` reads high and the disable never acts. A synchronizer
that starts at 0 gives a reset without a falling edge, so the simulator clears
the registers only at the first clock edge, and the same edge already
releases the reset. ``disable iff`` reads the reset as it is after that edge,
high, while the assertion samples the values from before it (seeds 3 and 7).
In seed 21 the gate unit's rule saw ``rst_n`` high at 5 ns, from the start
state, and compared BIST_EN across a one-cycle reset pulse that its
``$past(rst_n)`` term could not see.

We changed only the properties. Each of these modules holds a flag that the
falling edge of its reset sets, and that is declared with a start value of 0,
which a random start leaves alone. An assertion now judges a sample only
when the flag is set and the reset reads high in that sample, and a rule
with ``$past`` needs both of its samples so. The register file's check waits
for both ``rst_n`` and ``hard_rst_n``, because its pending flags and its held
command are cleared by different resets. Nothing but assertions reads the
flags, so synthesis drops them, and the netlist is exactly the one before.
After the change the whole-chip power-up run passes for 300 seeds and the
other nine top-level runs pass for three seeds each.

Three assertions kept the older guard at first: ``read_answered_in_time`` in
the register file, ``swap_never_while_draining`` in frame control and
``one_port_user`` in the gate units. They did not fire from a random start,
but in four-state simulation the power-up testbench failed on
``read_answered_in_time`` at each of the eight edges before ``rst_n`` falls,
because the pending flags stay unknown until the first reset. The three now
use the same flags. The register file's rule compares samples eight cycles
apart, so it needs the flag set and ``rst_n`` high in the older sample and
``rst_n`` high in the newer one. ``make random-start-four-state`` runs the
power-up testbench with every register starting unknown, and it passes. CI
runs it beside ``make random-start``. The whole-chip power-up run still
passes for 300 seeds.

``make random-start-faults`` shows that the guards still let each check see
every state after the reset. It applies a sed from tests/cases to a copy of
one RTL file, runs from a whole-chip random start and passes only when the
run fails on the expected assertion after the first reset. It is not part
of CI and takes about two minutes. All thirteen cases were caught. In two
of them another assertion fails first. A spectrum read that stays pending
trips ``read_answered_in_time`` eight cycles after the read, before the next
command meets it, and a fitter that keeps running trips
``swap_never_while_draining`` at the next swap.

==================================  ===============================================  ===============================
case                                fault                                            caught by
==================================  ===============================================  ===============================
``assert_status_every_edge``        status registers load at every edge              status two-cycle rule
``assert_spectrum_read_stuck``      a spectrum read stays pending                    ``no_command_while_pending``
``assert_table_read_unanswered``    the gate unit answers table writes only          ``read_answered_in_time``
``assert_drain_not_flagged``        a swap leaves ``drain_busy`` low                 ``done_only_while_draining``
``assert_swap_in_drain``            a swap does not wait for the drain               ``swap_never_while_draining``
``assert_fitter_stays_running``     the fitter keeps running after a frame           ``start_when_idle``
``assert_lane_queue_reset``         ``outstanding`` resets to 3                      ``queue_bounded``
``assert_lane_wait_short``          the second wait stage skips the first            ``read_answered``
``assert_bank_no_bypass``           the bypass of the older write is never used      ``read_write_collision``
``assert_bank_drain_active``        the drain reads the collecting buffer            ``drain_meets_event``
``assert_bank_ready_in_clear``      a clearing bank takes events and reports ready   ``increment_meets_clear``
``assert_bist_enable_early``        BIST_EN falls right after the last access        ``bist_enable_idle``
``assert_table_request_held``       a skew table request stays raised                ``one_port_user``
==================================  ===============================================  ===============================

Choices where the specification is silent
------------------------------------------

The testbench keeps these cases out of the exact checks. Each one is a named
member of the model or the testbench.

========================  =====  ==========================================================
member                    value  case
========================  =====  ==========================================================
``ready_slack``           8      events captured in the 8 edges before the update edge at
                                 which ``status[0]`` first shows READY may or may not count
``clear_early``           8      events of a bank unmasked at a swap are not checked from 8
                                 edges before the end of its 1,024-cycle clear
``clear_late``            24     to 24 edges after it
``guard_before``          2      no event is driven from 2 edges before the last bit of a
                                 write to ``CTRL``, ``TRK_CTRL``, ``CENTROID_INIT`` or
                                 ``CLEAR_COUNTERS``
``guard_after``           8      to 8 edges after it
``held_window``           16     a held swap that shows only as ``status[2]`` falling
                                 splits the frames somewhere in the 16 edges before, and
                                 a swap held by a BIST shows within 16 edges after
                                 ``BIST_BUSY`` falls
``ready_hold_lag``        16     a BIST that the testbench reports without its accepting
                                 edge holds ``status[0]`` at 0 from 16 edges after the
                                 report, which covers the request's crossing and the
                                 status pins' lag
``readonly_write_flags``  0      ``FLAGS.ADDRESS`` is not checked after a write to a
                                 read-only register
``timer_tolerance``       2      swaps of the frame timer lie ``FRAME_LEN`` edges apart to
                                 within 2 edges, as the status pins show them
``probe_phase``           0.3    a probe's Update-DR edge and the last command bit of its
                                 access come 0.3 of a ``clk`` period after a rising edge,
                                 and a read and a write whose last bits come at one phase
                                 are taken in the same cycle
``fall_time``             0.4    a probe's ``rst_n`` or ``trst_n`` falls 0.4 of a ``clk``
                                 period after an offset, 3 ns before the next edge
``start_cut``             217    the start sweep's BISTs are cut 51 SPI periods and 12
                                 cycles after Update-DR, before the first march element
                                 reaches column 248
``after_bist``            read   what a whole BIST leaves in a table is read after a
                                 reference BIST, not taken from the specification
========================  =====  ==========================================================

An EXTEST update stage that holds ``valid`` at 1 is taken as one event at every
``clk`` edge. The first swap after ``FRAME_LEN`` is set is not checked, because
the specification does not say from which edge the timer counts when it is
started. A BIST request timed into a soft reset may be taken before it (and
the reset then ends the run) or after it (and is refused), because the
specification gives no delay for the TAP's crossing, so ``BIST_RESULT`` may
read ``0x0000`` or ``0x1000`` then. The RTL gives ``0x1000``.

Not covered
-----------

* A read in the end sweep that the chip drops, since it returns the same 0
  as one carried out. The writes of that sweep cover the cycle.
* A command that arrives during the eight cycles of a soft reset. A 16-bit
  word takes 640 ns at 25 MHz, so no SPI command can reach the chip in those
  cycles. The run checks the next frame that the host can send.
* A TDO driven high outside Shift-IR and Shift-DR. The testbench sees a
  released ``tdo`` through a pull-up and catches only a pin driven low.
* BIST failure reports, since no macro fault can be set from the pins.
* Counter wrap at 2^32 and ``FRAME_COUNT`` wrap.
* Scan capture, which needs the scan flops of the netlist. The tap run
  shifts from ``scan_in`` to the status pins, through no flops in RTL and
  through the chains in a netlist, and the scan simulation traces every
  chain of the netlist.
* A block whose clock stays off through a reset that is already low when the
  simulation starts. The simulator leaves its registers at their start values
  until the next falling edge of that reset, and its checks wait for that
  edge. The power-up and top-level testbenches give every reset a falling
  edge after the start.
* Fitter widths other than the one built.
* The spectrum words of lane 1's columns in the one-bank run, which depend
  on which events a full queue loses.
* Whether a ``SPECTRUM`` part 0 read taken in the first cycle after
  ``BIST_BUSY`` falls reads the macro (revision 3) or returns the macro's
  output register (revision 2). After a whole BIST both hold 0, and a reset
  that ends a run also stops the engine, so no pin shows the difference. The
  end sweep checks that the read is not refused (no flag, and the holding
  register changes), and ``errata_store_read`` passes.
* ``trst_n`` or ``rst_n`` falling within a flop's setup time of a ``clk``
  edge, which the specification lets act one edge later. The simulation has
  no setup time, and the probes' reset pins fall 3 ns before an edge.
* The response register in the part of a cycle between an ``rst_n`` fall and
  the edge at which it acts. ``errata_hard_reset`` is caught through the
  status pins instead.
* The response register after a soft reset. The RTL keeps it, and the
  specification does not say, so the model does not know it then.
* A BIST request taken at S + 10,253 while a lane is enabled or a drain
  runs. ``bist_second`` makes its second requests with both lanes disabled
  and no drain, so READY alone refuses them after the run.

Coverage of the 111 MHz grade
-----------------------------

The 111 MHz grade runs the same twelve runs on the same RTL, with
``+period_ns=9`` taken from ``design_111.json``. The SPI and TAP hosts keep
their 40.1 ns and 50.3 ns clocks, so every host transfer lasts about 11% more
core cycles than at 10 ns. The figures come from
``signoff run signoff/sundial_chip.toml -j 4 --only coverage,mutants`` and the
same run of ``signoff/sundial_chip_111.toml``.

=======  ===========================  =========================
part     lines                        branches
=======  ===========================  =========================
100 MHz  99.65% (1,150 of 1,154)      98.73% (546 of 553)
111 MHz  99.65% (1,150 of 1,154)      98.55% (545 of 553)
=======  ===========================  =========================

Both rows are revision 3's, with the list run. Both parts leave the same four lines and the same seven branches unreached.
The 111 MHz grade misses one branch more, and no branch is reached at 111 MHz
alone.

====================  ====  ==============================  ==========================================
file                  line  condition                       why
====================  ====  ==============================  ==========================================
``rtl/sd_fitter.sv``  124   ``else`` of ``write_free``, a   No spectrum read of the ``frames`` run
                            spectrum word held because the  lands on an edge where the fitter writes.
                            store is not ready              At 10 ns its first read lands on the
                                                            fourth write of a group and holds that
                                                            word (column 197) for one edge.
====================  ====  ==============================  ==========================================

The fitter has four lanes, one a bank, and each reads the 16 words of a
column back to back. The four words of a column are therefore ready on the
same edge, and the writer passes them to the store on four consecutive edges.
During a drain ``spectrum_write`` is high on edges 0 to 3 of every 16, counted
from the first write, and a drain takes 1,012 edges at both periods. The store
has one port, which a host read takes first (``write_ready`` is
``~read & ~shut``), so the branch is reached only when ``spectrum_read`` falls
on one of those four edges.

The ``frames`` run is the only one that reads the spectrum during a drain. It
aims each read at the column that the fitter is writing, not at a write edge.
Every read of one column gives two store reads, because the SPI target fetches
the next column's first part ahead. They are requested at the 24th and the 80th
rising SCLK edge of the frame, 2.25 us apart. The first frame starts four cycles after
the testbench sees the swap, plus a random delay of under one SCLK period
(0 to 4 core cycles). Its first store read therefore follows the swap by about
1 us of SCLK, while the first write follows it by a fixed number of core
cycles. The store reads with the sign-off seed fell on these drain edges.

=====  ===============================  ==================================
clock  store reads (drain edge)         writes held
=====  ===============================  ==================================
10 ns  83, 308, 471, 696, 859           1 (edge 83, group at 80 to 83)
9 ns   94, 343, 525, 775, 956           0 (next group at 96 to 99)
=====  ===============================  ==================================

Over seeds 1 to 8 the first store read fell on drain edges 81 to 84 at 10 ns,
inside the group at 80 to 83 in seven runs, and on edges 92 to 95 at 9 ns,
just ahead of the group at 96. A
write was held in 7 of the 8 ``frames`` runs at 10 ns and in 2 of 8 at 9 ns,
where only the later frames reached a group. The missing branch is a matter
of phase between the SPI host and the fitter's 16-cycle rhythm. Nothing in
the RTL changes with the period. The seed sweep and the drain edges were
counted with a monitor bound into ``sd_spectrum_store`` in a copy of the
bench outside the repository. Sign-off runs seed 1 alone.

Mutants
-------

The mutation check of sign-off runs every run against each mutant. On
revision 3, with the list run, it catches 29 of the 30 mutants drawn over all
modules (96.7%) and all 20 in control logic, at 100 MHz and at the 111 MHz
grade alike, with the same draw at both (the two runs of Coverage of the
111 MHz grade). Revision 2 gave 29 of 30. The one survivor is
``mean0_valid`` without its reset, below. The test enable of the tracker's
clock gate held at 1, also below, is proved equivalent in these runs, but an
earlier run of the same draw left it undecided, reported it as a survivor and
gave 28 of 30. Neither changes anything at the pins, so no run can catch
them. Among the mutants drawn in revision 3's new terms, ``accept`` of the
BIST controller stuck at 1, ``spectrum_read_taken`` stuck at 0 and the hard
reset synchronizer's output stuck at 1 are caught, and the spectrum store's
``take_read`` without its ``~bist_run`` term is proved equivalent, because the
register file never sends the store a read while the run is 1.

* The test enable (``SCE``) of the tracker's root clock gate
  (``u_gate_tracker`` in ``sd_clock_reset``) held at 1, so that the tracker
  is clocked at every ``clk`` edge and not only when it requests its clock.
  The extra edges load nothing new. Every tracker register but ``tracking``
  is either loaded only under one of the terms of ``clock_request`` (a
  reference event taken, ``centroid_init_load``, or the valid flag of a
  later stage) or is such a valid flag, whose next value is 0 in a cycle
  without a request. ``tracking`` follows ``TRACK_EN`` at every edge.
  ``TRACK_EN`` changes only at the edge that takes a ``TRK_CTRL`` write, and
  that edge also raises ``centroid_init_load``, so the tracker's next edge is
  requested and brings ``tracking`` up to date. One reset clears both. The
  tracker's outputs ``centroid`` and ``centroid_load`` therefore take the same
  value in every cycle as without the mutant, and in scan mode the gate is
  open in both. Only power differs. The tracker's 191 flops then take a clock
  edge in every cycle, where the workload run gives them 2 in all. The
  tracker's row of ``make power-units``, or sign-off's power report, on a
  netlist with this pin tied high would show it, and no functional test can.

  We checked the argument with a monitor bound into ``sd_pulse_tracker`` in a
  copy of the bench outside the repository. With the mutant every run passed
  at 10 ns and at 9 ns, and after the first reset the tracker's state did not
  change at any edge without a request (177,842 such edges in the workload
  run and 687,556 in the list run at 10 ns). Sign-off's proof of this mutant
  takes about 15 s of its 18 s processor limit (15.4 s at 100 MHz and 15.2 s
  at 111 MHz in the runs above), so it can end undecided, as it did in the
  earlier run.

* ``mean0_valid`` without its reset. Its next value is ``total0_valid``,
  which the reset clears, and it is itself one of the tracker's clock
  requests, so its gate stays open. Every ``clk``-domain reset holds the
  tracker in reset over at least one edge, because the reset synchronizer
  releases two edges after ``rst_n`` rises or the soft reset ends. The flag
  is therefore 0 when any reset ends, as it would be with its reset. The
  tracker run resets the chip at each edge from 0 to 9 after an epoch's last
  photon, which covers every cycle in which the flag is 1, and passes with
  this mutant. The same pulses catch a tracker delay line that loses its
  reset.

Changes since release 1.1
-------------------------

Release 1.1's design commit is 3d47359. Since then the model and the
testbench have changed as follows (``git diff 3d47359 -- model tb
design.json``).

==========================  ========================================================================
file                        change
==========================  ========================================================================
``model/sundial_model.sv``  ``REVISION`` 2 gives ``CHIP_ID`` ``0x5D02`` (was ``0x5D01``) and
                            ``CHIP_IDCODE`` ``0x25D47001``. ``table_outcome`` refuses a table access
                            while ``bist_busy`` is 1 as well as for an enabled lane, or allows either
                            outcome while ``bist_unsure`` is 1, and STATUS then leaves ``READY`` and
                            ``BIST_BUSY`` unchecked. ``bist_started`` marks the tables and the
                            spectrum store unknown, and ``bist_ran`` also clears the BIST state.
``tb/sundial_bench.sv``     IDCODE is the model's (was ``0x15D47001`` in the testbench).
                            ``spi_begin``, ``spi_write``, ``spi_read``, ``tap_begin`` and ``tap_dr``
                            take an optional start time and ``pulse_rst_n`` a falling time. Without
                            them they draw the same random delays as before. ``+max_failures`` (20
                            by default) and the ``bist_table`` run with its tasks are new.
``tb/sundial_tb.sv``        the watchdog is 8,000 us for ``bist_table`` and 4,000 us for the other
                            runs, as before
``tb/sundial_pins.sv``      unchanged
``design.json``             ``+test=bist_table`` added to the runs (and ``rtl/sd_revision.sv`` to the
                            RTL files, with the revision ties)
==========================  ========================================================================

No earlier case, check or window was weakened or removed. The lines that the
diff takes out are the revision 1 identifiers and the old forms of the tasks
above, whose defaults behave as before, so the eleven earlier runs drive the
same stimulus and make the same checks.

Revision 3 changed the model and the testbench as follows.

==========================  ========================================================================
file                        change
==========================  ========================================================================
``model/sundial_model.sv``  ``REVISION`` 3 gives ``CHIP_ID`` ``0x5D03`` and ``CHIP_IDCODE``
                            ``0x35D47001``. ``table_outcome`` takes the BIST part from the new
                            ``bist_hold_outcome``, which ``spectrum_outcome`` shares. The response
                            register is new (``response``, ``fetched``), and a refused
                            ``SPECTRUM`` part 0 read returns it and sets ``TABLE_REFUSED``.
                            ``bist_accept``, ``bist_finished`` and ``write_before_reset`` are new,
                            and ``macros_overwritten`` is taken out of ``bist_ran``, which behaves
                            as before.
``tb/sundial_bench.sv``     ``spi_write`` takes an optional ``to_model`` (1 by default), and
                            ``spi_read`` tells the model of the two words that it fetched ahead.
                            ``status_changed`` keeps the times of the last 16 changes. The STATUS
                            part of ``sweep_bist_start`` is now ``find_busy_from``, with the same
                            stimulus and messages. ``+test`` takes a list of runs. The four
                            revision 3 runs and their tasks are new.
``tb/sundial_tb.sv``        the watchdog adds 8,000 us for ``bist_table`` and 4,000 us for each other
                            run of a list, so a single run keeps its limit
``tb/sundial_pins.sv``      unchanged
``design.json``             the last run is the list of ``bist_table`` and the four new runs
``design_111.json``         the same list run for the 111 MHz grade
==========================  ========================================================================

Again no earlier case, check or window was weakened or removed. On the
revision 3 RTL the eleven other runs, and ``bist_table`` at the head of the
list, print the same notes at the same simulation times as the testbench of
revision 2, which fails there only on ``ID`` and IDCODE.


The 512-column part
-------------------

One model and one testbench serve every part. Both read the define
``SUNDIAL_COLUMNS`` (256 when it is not given), which design_512.json sets to
512 for the RTL and for the bench, and size the banks, the ``SKEW1`` base,
the mask, the MBIST register, the boundary register, ``BIST_RESULT_HI``,
``ID`` and the IDCODE from it. At 256 columns every run's log is line for
line the released testbench's, and the released parts' sign-off of
``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` still passes on
the kept RTL (rtl/revision5 since release 1.7).

At 512 columns the twelve entries are those of the 256-column parts, with
the part's cases added to the runs (the last four rows are the BIST list):

===============  ====================================================================
run              at 512 columns
===============  ====================================================================
``workload``     uniform load over 512 columns, two events a cycle; the full-load
                 frame is read whole
``onebank``      every hit in one bank, each of the eight in turn; the gate sums of
                 each frame add up to ``CNT_BINNED``
``samebin``      a second column set in bank 6
``resets``       each reset alone in mid-traffic with an access in the first cycle
                 after it; the frame after ``rst_n`` is read back; bank 5 unmasked
                 alone during a swap and the next swap timed across a BIST that
                 meets its histogram clear
``host``         the whole register map with ``0x001A``; both 512-entry tables
                 written in one burst across ``0x1100``, every word distinct, read
                 back, and ``FLAGS.ADDRESS`` set past the tables' end (review C3)
``frames``       eight columns a bank
``tracker``      probe columns in all eight banks
``masks``        ``BANK_MASK`` 0xC4, then 0x32, then 0
``tap``          43-cell SAMPLE, shift-through and EXTEST with column bit 8 and its
                 complement, the 24-bit MBIST register, ``ID`` 0x5E01 and IDCODE
                 0x15D48001 (review C3)
``idle``         as released
``partial``      ``BANK_MASK`` 0xF0 at half rate
BIST list        twenty macros; ``BIST_RESULT_HI`` read after each passing run;
                 the spectrum probe column 457 lies in spectrum macro 1
``bist_ready``   the flood of events over 512 columns; the MBIST register
                 ``0x600000`` after the run
``bist_second``  the MBIST register ``0x700000`` after each refused request
===============  ====================================================================

The bench cannot plant a fault from the pins, and the kit's SRAM models have
no fault hooks, so a BIST with a stuck bit (review C3) runs on a copy of the
synthesized netlist, as the released netlist BIST run does. ``make PART=512
bist-stuck-faults`` ties one BIST data bit low in a bank 6 macro (buffer 1,
fail bit 13) and in spectrum macro 1 (fail bit 19). With ``+stuck_macro=N``
the ``tap`` run then expects ``DONE``, no ``PASS`` and exactly fail bit N in
the MBIST register, ``BIST_RESULT`` and ``BIST_RESULT_HI``, and the target
also requires the plain ``tap`` run to fail on the same netlist. Both cases
pass (MBIST register 0x402000 and 0x480000 in the plain runs).

=======================================  ==============  ==============
figure (sign-off's bench and checks)     256 columns     512 columns
=======================================  ==============  ==============
``events_per_kcycle``                    2,000           2,000
``onebank_events_per_kcycle``            1,007           1,007
``frame_cycles``                         1,040           2,062
latency testbench (bank)                 9 (bank 0)      9 (bank 7)
coverage, lines and branches             99.65%, 98.73%  99.66%, 98.93%
mutants, all and control logic           29 of 30, 20    29 of 30, 19
                                         of 20           of 20
simulation time of all runs              15 to 17 s      27 to 32 s
=======================================  ==============  ==============

The 512-column figures are from ``signoff run signoff/sundial_chip_512.toml
--only lock,design,bench,mutants,coverage`` on the RTL of commit 11fdf29 with
the bench of this section. ``make PART=512 random-start`` passes from 24
random starts and ``make PART=512 random-start-four-state`` from X.

Two mutants survive at 512 columns, and neither can change a pin:

* ``lost`` of bank 6 without its reset. The flop loads at every edge of the
  bank's clock, and every reset raises ``clear_active``, which keeps that
  clock running, and clears the slot valids, so the queue's lost signal is 0
  and the flop holds 0 after the first edge inside the reset. A reset lasts
  at least two edges (eight for the soft reset), and its readers, the
  counters and ``FLAGS.EVENT_LOST``, are held in reset for those edges. A
  trial run that flooded bank 6 with lost events and then reset it four
  times read ``CNT_LOST`` and ``EVENT_LOST`` as 0 with the mutant on and off.
* bank 7's clear target stuck at both buffers. The mutant only adds zero
  writes to the buffer that is not being cleared. That buffer holds the
  finished frame, in which bank 7 was masked, so it took no events, the drain
  does not read it, and it is already zero from the clear behind its last
  drain, the clear after reset or a BIST.

The check added for the clear counter (``resets``) rests on our reading of
the specification: a histogram clear that meets a BIST waits for it or ends
on time, and the check accepts either, within 32 cycles.
