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
The BIST probes of the ``bist_table`` run are the one exception (see BIST and
the skew tables below).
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
to an enabled lane. ``ID`` and the IDCODE come from its revision number, 2.
It does not predict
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
8 ns after one, and when ``status[3]`` misses an update edge. The parity is
kept across a soft reset. READY must stay low for 1,024 cycles after each
reset, because the histogram clear comes before it.

Runs
----

Twelve runs are selected by ``+test=NAME``. Each ends with ``BENCH PASS`` as
its last line or prints ``BENCH FAIL`` with the reason.

==============  ==============================================================  ==============  ==============================
run             cases                                                           review, rule    figures
==============  ==============================================================  ==============  ==============================
``workload``    both lanes offer an event every cycle at independent uniform    R3, R7, R9,     ``events_per_kcycle``,
                columns, every event inside the window of random edges;         R13, Frames     ``frame_cycles``,
                weights and gate are random; a swap while the lanes run; exact                  ``full_load_start_ns``,
                counters and all 256 spectrum words of the frames on both                       ``full_load_end_ns``
                sides of the swap
``onebank``     every bank in turn takes both lanes for 1,000 cycles, lane 0    R7, R13         ``onebank_events_per_kcycle``
                on its even columns and lane 1 on its odd ones; a full queue
                frees one place a cycle and lane 0 comes first, so lane 1 may
                lose events and lane 0 never does; a swap while the third
                bank's queue is full, so that queued events meet it; binned
                plus lost equals offered, some loss and ``EVENT_LOST``; with
                the gate over all 32 bins the gate fields of both frames add
                up to ``CNT_BINNED``, and lane 0's columns are exact; 1,007
                events binned per 1,000 cycles
``samebin``     alternating bins of one word; one bin every cycle; both lanes   R2, R13         none
                on one bin, and on both halves of one word, in one cycle; two
                words of one bank in turn; a random mix; over 65,535 hits on a
                gate bin and on the top tail bin (weight 255); the counter
                holding register across a change of the high word; one bin on
                consecutive edges across a swap; a later frame in the reused
                buffer
``resets``      each reset alone in mid-traffic: ``spi_cs_n`` at the earliest   R4, R5, R8,     none
                time after a swap command (taken once), a write read back at    Resets
                once and a partial word; a soft reset while a drain runs, then
                the next frames at once, events across READY, skew and
                spectrum kept; ``rst_n`` over a write on the wire (discarded)
                and over an IDCODE shift (the TAP is untouched); ``trst_n`` in
                a shift, then IDCODE; Test-Logic-Reset right after a BIST
                request (runs once); ``trst_n`` right after a BIST request
                (runs once or not at all); a reset, new skew tables and exact
                spectra after BIST
``host``        reset values of the whole map to ``0x007F``; unmapped words     R1, R14,        none
                read 0 and set ``ADDRESS``; a word fetched ahead and not        Registers,
                shifted out has no effect; every writable field, reserved       Frames
                bits, sign extension of ``EDGE``, writes to read-only
                registers; an unknown command byte; skew table writes and
                reads refused and flagged while the lane is enabled;
                ``CLEAR_COUNTERS`` and ``CLEAR_FLAGS``; single events far
                apart; the frame timer; a held swap with ``status[2]``, two
                merged requests and the collecting frame taking events until
                the swap is taken
``frames``      settings double-buffered, the fitter taking the finished        R1, R12,        none
                frame's edges, weights and window, spectrum reads while the     Frames
                fitter writes (each word whole, old or new),
                ``SPECTRUM_FRAME``
``tracker``     epochs of four reference photons with filter shift 1, both      Pulse tracker,  none
                lanes, lane 0 first; after each epoch end a probe event at      Resets
                edges n+6 to n+9, each in its own column, whose gate
                membership differs between the old and the new centroid;
                background events every cycle; ``CENTROID``; tracking off and
                on again; rounding towards minus infinity; a soft reset while
                epochs are under way; an ``rst_n`` pulse shorter than a cycle
                at each edge from n to n+9 after an epoch's last photon, after
                which ``CENTROID`` keeps its reset value
``masks``       bank 2 masked, then unmasked while bank 1 is masked at one      R8, R12,        none
                swap, then every bank unmasked; events of an unmasked bank      Frames
                counted as masked until its clear ends; a masked bank's
                finished frame written as zeros; a newly masked bank's
                finished frame drained
``tap``         IDCODE after ``trst_n``, instruction capture ``0101``, BYPASS   R8, R10, Test   none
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
``idle``        lanes enabled and no events, with a window as long as a drain   R9, power       ``idle_start_ns``,
                measured in the same run                                        targets         ``idle_end_ns``
``partial``     banks 2 and 3 masked, each lane offers an event on half the     R9, power       ``partial_start_ns``,
                cycles at uniform columns, a window from the start of a drain   targets         ``partial_end_ns``
                as long as a drain of an unmasked frame
``bist_table``  ``ID`` and IDCODE of revision 2; a read and a write of each     R23,            none
                lane's table in the middle of a BIST, each refused and          Registers,
                flagged, while events arrive at both lanes' pins; ``trst_n``    Resets,
                during a BIST, which goes on to ``0x6000``, with IDCODE and     Where requests
                refused accesses after it; sweeps of one access per BIST        meet,
                around the start and around the end of a BIST (below);          Revisions
                BISTs ended by ``rst_n`` and by ``SOFT_RESET`` with table
                writes and reads carried out at once after them; a BIST
                request that meets a soft reset; every table read back after
                its refused writes; no event counted
==============  ==============================================================  ==============  ==============================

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

A BIST takes the skew tables for about 11,000 cycles, and revision 2 refuses
a table access when, in the cycle that takes it, a BIST is running or its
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
                                 splits the frames somewhere in the 16 edges before
``readonly_write_flags``  0      ``FLAGS.ADDRESS`` is not checked after a write to a
                                 read-only register
``timer_tolerance``       2      swaps of the frame timer lie ``FRAME_LEN`` edges apart to
                                 within 2 edges, as the status pins show them
``probe_phase``           0.3    a probe's Update-DR edge and the last command bit of its
                                 access come 0.3 of a ``clk`` period after a rising edge,
                                 and a read and a write whose last bits come at one phase
                                 are taken in the same cycle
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
* A spectrum read during a BIST, in the cycle that accepts a BIST request or
  in the first cycle after ``BIST_BUSY`` falls, which returns undefined data
  in both revisions (review row R33).
* ``trst_n`` in the cycle that accepts a BIST request, a ``CTRL`` write that
  enables a lane in that cycle, and a table write taken one cycle before
  ``rst_n`` falls (review rows R38 to R40).

Coverage of the 111 MHz grade
-----------------------------

The 111 MHz grade runs the same twelve runs on the same RTL, with
``+period_ns=9`` taken from ``design_111.json``. The SPI and TAP hosts keep
their 40.1 ns and 50.3 ns clocks, so every host transfer lasts about 11% more
core cycles than at 10 ns. The figures come from
``signoff run signoff/sundial_chip.toml --only coverage`` and the same run of
``signoff/sundial_chip_111.toml``.

=======  ===========================  =========================
part     lines                        branches
=======  ===========================  =========================
100 MHz  99.65% (1,145 of 1,149)      98.73% (544 of 551)
111 MHz  99.65% (1,145 of 1,149)      98.55% (543 of 551)
=======  ===========================  =========================

Both parts leave the same four lines and the same seven branches unreached.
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

The mutation check of sign-off runs every run against each mutant. With the
twelve runs it catches 29 of the 30 mutants drawn over all modules (96.7%)
and all 20 in control logic, and coverage reaches 99.65% of lines (1,145 of
1,149) and 98.73% of branches (544 of 551). Two mutants around the pulse
tracker change nothing at the pins, so no run can catch them.

* The test enable of the tracker's root clock gate held at 1, so that the
  tracker's clock never stops. Every tracker register changes only in a cycle
  in which the tracker requests its clock, so the extra edges load the values
  that the registers already hold. Sign-off proves this mutant equivalent, but
  the proof can run out of time on a loaded machine, and the mutant is then
  reported as a survivor.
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

