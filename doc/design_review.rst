Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. R1 to R11 came from the first review. R12 to R15 came from a second
reading of the plan and the requirements, in which nothing was run. R16 came
from a sign-off run of the layout. R17 to R23 came from the review of the
clock and gating changes for partial-load power (the clock gates held at the
clock entry, and the gate units' stage gates), and R24 to R26 from the
review of a change to the receivers' capture flops, which was then dropped.
R27 and R28 came from the review of the crossbar's move off the
free-running clock. R29 to R41 came from the review of release 1.2's
spare-cell plan, the revision 2 specification and RTL, and the gate-level
change of the metal fix, made before that change was committed. R42 to R58
came from the review of the 111 MHz grade's closure plan, made before the
grade's first full layout. R59 to R68 came from the review of the compact
part's plan (doc/plan.rst, The compact part), made on its first placement
and before its first full layout. R69 to R78 came from the review of
revision 3's specification, RTL and gate-level change, by a reviewer with no
part in them, made on the change script and the outputs of its first trial
metal-fix runs, before any revision 3 layout was committed or signed off.
R79 to R83 came from the review of the plan's section on the 512-column part
and of that part's locked limits, by a reviewer with no part in them, before
any design work on the part.
Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Runs of the top-level testbench are named as
``+test=NAME`` selects them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one turnaround bit the first read bit leaves 40 ns after the last
       address edge, but the request synchronizer, a wait for a fitter write
       and the 5.6 ns macro read take up to 48.5 ns, so the host reads the
       previous word. A skew table has no free cycle at full load.
     - high
     - A turnaround byte (320 ns). A skew table is reachable only while its
       lane is disabled, and an access to an enabled lane's table is refused
       and flagged.
     - ``frames``: spectrum reads while the fitter writes. ``host``: reads and
       writes of an enabled lane's table, refused and flagged.
   * - R2
     - A hit on bin 2j writes word (c, j) at the edge where a hit on bin 2j+1
       reads it. A bypass keyed on the bin misses it and the colliding read is
       used, which the kit's model hides. Same-bin hits just before and after a
       swap carry a count into the new buffer.
     - high
     - The bypass is keyed on the buffer and the word address and holds the
       whole merged word. Each event carries its frame.
     - ``samebin``: alternating bins of one word, two words of one bank in
       turn and one bin on consecutive edges across a swap. The bank's
       collision assertion, which fails when read data from a colliding edge
       is used, is checked in every run.
   * - R3
     - No pin shows a bin write, a swap or the last spectrum write, so latency
       and turnaround can't be measured from the pins.
     - high
     - Latency is measured by a testbench of one lane and one bank that
       watches the macro wrapper's write port. ``status[1]`` is high from a
       swap to the last spectrum word.
     - tb/latency_tb.sv (``FIGURE latency_cycles``, goal at most 9) and
       ``frame_cycles`` from ``workload``.
   * - R4
     - A host raises ``spi_cs_n`` 20 ns after the last edge. If that clears the
       held command, the ``clk`` side, which samples it 21.5 to 31.5 ns after
       the edge, loses the write. A soft reset or Test-Logic-Reset under a
       request loses or replays it the same way.
     - high
     - ``spi_cs_n`` resets only the framing. The held command, its toggle and
       the ``clk`` side's seen flag are reset only by ``rst_n`` (SPI) or
       ``trst_n`` (TAP), so a soft reset, ``spi_cs_n`` and Test-Logic-Reset
       neither lose nor replay a command.
     - ``resets``: ``spi_cs_n`` raised at the earliest allowed time after a
       swap command, which must act once, then a write and a read at once. A
       soft reset in mid-traffic with the next frame sent at once.
       Test-Logic-Reset right after a BIST request, which must then run once,
       and ``trst_n`` right after one, which may run it once or not at all.
       Each reset is followed by an access as early as the host can make one.
   * - R5
     - Status loads every other cycle, but the phase restarts at a soft reset
       and at ``rst_n`` with one cycle of uncertainty, so a receiver on the old
       parity samples while the pins move.
     - high
     - ``status[3]`` toggles at every update edge, and the phase flop is reset
       by ``rst_n`` alone. An assertion holds the status registers to the
       phase enable.
     - The status monitor of every run samples status only on the phase read
       from ``status[3]`` and fails when a pin changes off an update edge. The
       phase is kept across the soft resets of ``resets`` and ``tracker``.
   * - R6
     - An 8 ns output delay on the two-cycle status path lets the chip take
       11.7 ns, while the requirement is 8 ns clock-to-output at the pin.
     - high
     - A 12 ns output delay on the two-cycle path, the 30 mA pad (4.1 ns into
       10 pF) and an insertion delay near 2 ns.
     - Sign-off ``sdc`` and ``slack`` in ``func`` at the slow corner.
   * - R7
     - At uniform load a 2-entry queue loses about 500 events in 20,000
       cycles and a 4-entry queue about 6.
     - medium
     - Queues of 8 entries. Lost events are counted.
     - ``workload``: no loss at uniform load (``events_per_kcycle``).
       ``onebank``: lost events counted and flagged
       (``onebank_events_per_kcycle``).
   * - R8
     - Only the fitter's drain clears a buffer, so the first frames after reset
       count into old contents, gate simulation from all ones saturates every
       bin, an unmasked bank brings back old counts and BIST leaves march data.
     - medium
     - Both buffers of every bank are cleared after every ``clk``-domain
       reset, an unmasked bank clears its new buffer first, and BIST leaves
       ``READY`` low until the next reset.
     - Gate simulation from all ones. ``masks``: events of an unmasked bank
       counted as masked until its clear ends. ``tap`` and ``resets``: a reset
       after BIST, then traffic and exact spectra.
   * - R9
     - Power averaged over the whole workload run is near a quarter of full
       load, so a 1.6% IR pass could hide several percent at full load.
     - medium
     - Power is taken between ``full_load_start_ns`` and ``full_load_end_ns``,
       and idle and partial load use windows of the same length.
     - Sign-off ``power`` and ``ir``, and the project's power script, over the
       windows that ``workload``, ``idle`` and ``partial`` print.
   * - R10
     - The 1024x32 macro's read arcs start only at its functional clock pin,
       so a BIST read clocked by a separate BIST clock is timed from the wrong
       branch or not at all.
     - medium
     - Each port's ``CLK`` and ``BIST_CLK`` share one net behind the bank's
       gate, which is open during BIST, and BIST reads are registered at the
       macro.
     - Sign-off ``slack`` in ``bist``, the memory BIST simulation, and BIST in
       ``tap`` and ``resets``.
   * - R11
     - The locked ceiling of 62,000 cells lets synthesis reach 93,000 before
       the size check fails.
     - medium
     - Not changed: 31,000 is an estimate, and the ceiling guards against a
       runaway netlist. The size is set by ``FITTER_LANES`` at the first
       synthesis.
     - The first synthesis's cell count and the ``FITTER_LANES`` choice
       (runs/).
   * - R12
     - Settings written during frame N take effect at the swap that ends N,
       but the fitter drains N after that swap, so N is fitted with the next
       frame's weights and window. A bank masked during N never drains N's
       counts.
     - high
     - At each swap the fitter takes the finished frame's weights, gate window
       and mask. A newly masked bank stops collecting at the swap and its
       finished frame is still drained.
     - ``frames``: the next frame's edges, weights and gate window are written
       while a frame collects, and each frame's spectrum is checked against
       its own set. ``masks``: a bank masked at a swap still has its finished
       frame drained, and a bank masked in the finished frame is written as
       zeros.
   * - R13
     - An event read just before a swap writes its bin after the fitter has
       read or cleared the word, so it is lost, and queued events are binned
       with old settings but could land in the new frame.
     - high
     - Every event carries its frame bit from the bin stage to the write, and
       the fitter starts on a bank only after its last old-frame write.
     - ``onebank``: a swap while a bank queue is full, so that queued events
       meet it. The gate sums of both frames must add up to ``CNT_BINNED``,
       and lane 0's columns are checked word by word. ``samebin``: one bin on
       consecutive edges across a swap. ``workload``: a swap under full load
       with exact spectra on both sides.
   * - R14
     - Nothing stops a swap before the idle buffer is drained and cleared, so a
       second swap lands on undrained counts.
     - high
     - A swap request during a drain or clear is held, ``status[2]`` shows it,
       and collection goes on in the current buffer.
     - ``host``: two swap commands during a drain are held, shown on
       ``status[2]`` and in ``STATUS``, and merged into one swap, while the
       collecting frame goes on taking events.
   * - R15
     - A scan capture cycle has ``test_mode`` = 1 and ``scan_en`` = 0, which no
       mode timed: func has ``test_mode`` = 0 and a shift mode with
       ``scan_en`` = 1 blocks the functional paths, such as the SPI framing
       flops that the clock mux puts on ``clk``.
     - medium
     - ``shift`` fixes ``test_mode`` at 1 and leaves ``scan_en`` free, with no
       crossing exceptions between flops on ``clk``, so shift and capture are
       both timed at 25 MHz.
     - Sign-off ``slack`` in ``shift`` at the slow and fast corners. No
       testbench run covers it, because the RTL has no scan flops.
   * - R16
     - In ``shift`` the tester drives the event pins up to 16 ns after
       ``clk``, and the boundary capture flops on ``tck`` also see them. That
       crossing must meet the 10 ns bound of every ``clk`` to ``tck`` path,
       which no pad delay allows (-7.58 ns in the first sign-off). Cutting the
       path instead leaves a crossing with no bound.
     - medium
     - The value that each event-pin boundary cell captures is the pin ANDed
       with the inverse of ``test_mode``, so in scan test the path holds a
       constant and is not timed. Gating the Capture-DR enable instead was
       not enough, because synthesis may use the cell's hold condition to
       route the pin around the enable. Boundary-scan tests run with
       ``test_mode`` = 0.
     - Sign-off ``slack`` and ``constrained`` in ``shift``. ``tap``: SAMPLE
       and EXTEST with ``test_mode`` = 0.
   * - R17
     - Holding the root gates at the entry was meant to end the free-running
       tree there. In a trial it still had 143 sinks over the whole core
       (inferred gates of the crossbar, register file and spectrum store, the
       register file's flops, the status flops) and fell from 1.03 to
       0.74 mW, not by the 1.55 mW aimed at.
     - medium
     - The saving is stated as measured. The March engines' and register
       file's own gates went to the entry with the root gates. The inferred
       gates and the fitter lanes' gates stay by their units, since both cost
       more at the entry.
     - runs/power_5.rst: the trials e3 to e6 and the routed layout.
   * - R18
     - The gate units' stage registers already sit behind 13 inferred gates a
       lane that pass only loading edges. Only the branch above them runs at
       93 to 96%, about 0.15 mW a lane at partial load, so the stage gates
       cannot reach 45% alone.
     - medium
     - The expected gain is restated and measured at the clock tree before
       routing.
     - runs/power_6.rst: the lane root gates' groups and the stage gates at
       partial and full load.
   * - R19
     - The eight stage gates' clock pins toggle in idle, about 17 uW.
     - low
     - Landed together with the gates at the entry. Idle is measured.
     - ``make power-units``, idle window.
   * - R20
     - With the gates at the entry, hold repair at the clock step grows from
       754 to 949 buffers, and the routed layout met hold at the fast corner
       by only 0.044 ns.
     - low
     - The ECO step pads ends under 0.06 ns with a delay cell where setup
       allows.
     - Sign-off ``slack``, hold at the fast corner in every mode.
   * - R21
     - Where the four status registers sit under two nets three levels up,
       the status buffer could hang on the earlier one, and nothing checked
       where their clock ended up (0.12 ns of spread against 0.22 ns of
       margin).
     - low
     - The buffer hangs on the net with the later clock, and the clock step
       fails if the status clock is later than 2.35 ns, later than the
       capture flops' or more than 0.45 ns before it.
     - The clock step's check, seen to fail with the buffer seven levels up
       (runs/power_5.rst). Sign-off ``clocks`` and ``slack``.
   * - R22
     - A first version of the clock step expected 14 gates of their own on
       the free-running clock, four of them fitter lanes, and would stop with
       other ``FITTER_LANES`` values.
     - low
     - The step holds only the 10 gates of the March engines and register
       file, whose count does not depend on ``FITTER_LANES``.
     - The clock step's count check.
   * - R23
     - A host skew-table access during BIST is not refused: ``table_pending``
       and ``table_done`` ignore ``bist_hold``, so a write is dropped without
       ``TABLE_REFUSED`` and a read returns the engine's read data. The
       specification gave no outcome.
     - low
     - Fixed in revision 2 (release 1.2), in metal on the revision 1 base:
       an access while ``BIST_BUSY`` is 1 or in the cycle that accepts a
       BIST request is refused, and one in the first cycle after
       ``BIST_BUSY`` falls is carried out.
     - ``+test=bist_table`` (passes on the revision 2 RTL and netlists,
       fails on revision 1's final netlist), ``make refusal-faults``,
       runs/eco_2.rst.
   * - R24
     - The proposed capture line loaded ``to_core[19:1]`` into
       ``{ev_ref, ev_col, ev_ts}``, which scrambles the fields.
     - high
     - Change dropped (R25, R26).
     - None.
   * - R25
     - With the data capture flops loading only on a valid event, the
       netlist's boundary-scan check fails under EXTEST and SAMPLE wherever a
       lane's valid cell is 0, since the check reads the core side at those
       flops.
     - high
     - Change dropped. It would save about 0.06 mW at partial load, which
       does not pay for a new boundary-scan check.
     - None.
   * - R26
     - The gates' enable would come from the valid pin's boundary cell, whose
       update stage runs on ``tck``, a crossing that no listed crossing
       covers.
     - medium
     - Change dropped.
     - None.
   * - R27
     - The latency testbench left the gate unit's ``clk_free`` unconnected, so
       once the stage gates landed its output registers never loaded and no
       event was written. Moving the crossbar to the bank and lane clocks
       would break it again unless its clocks and requests follow the core.
     - high
     - The testbench connects ``clk_free`` and ``test_mode`` of the gate unit
       and the bank, and wires the crossbar's clocks, ``slot_request`` and
       ``lane_masked`` into its two gate requests as the core does.
     - ``make latency`` (``FIGURE latency_cycles 9``) and CI's latency step.
   * - R28
     - The crossbar's 0.33 mW is its share of the free-running tree by
       sinks. Only seven buffers clock crossbar sinks alone (0.106 mW), and
       at partial load the unmasked banks' and the lanes' gates pass nearly
       every edge, so the gain was put at about 0.07 mW.
     - low
     - The gain is measured on the rebuilt layout before the change is
       kept.
     - runs/power_7.rst.
   * - R29
     - Revision 2 could not be rebuilt or signed off: the fix edited rtl/
       with no stage, configuration or frozen table for the metal
       change.
     - high
     - The base builds from rtl/revision1, ``make check-base`` compares its
       GDS with runs/base_1.sha256, the ECO stage streams
       build/rev2/final, and signoff/sundial_chip.toml judges revision
       2 with a ``[frozen]`` table on the base.
     - ``make signoff`` (runs/eco_2.rst).
   * - R30
     - The group search stopped at the first window with a free site, so the
       bank 1 and crossbar groups landed over 300 um from their
       centres, and a centre could fall inside a macro.
     - medium
     - Each centre moves to its unit's nearest register, the search widens
       until no farther level can be nearer, and the step stops above
       60 um. Every group now lies within 10 um of its point.
     - build/spares/spares.txt (placed against planned centres),
       runs/revision1_1.rst.
   * - R31
     - Clock and reset and the status registers had no group, and the
       distance bound was not enforced.
     - medium
     - Both units get a group. The spare report fails beyond 1,000 um, or 350
       um for 5% of the logic cells. A tighter bound needs more groups
       and was not taken.
     - ``make spare-report``, ``make spare-report-faults`` (the far case).
   * - R32
     - The own checks counted the spare flops as off-chain and ungated, which
       took the clock-gate share to 96.9%.
     - medium
     - The checks leave out only free spare flops, whose Q has no load, so a
       used one is judged like any flop.
     - runs/revision1_1.rst (97.4%, chains 6,413 flops, none off).
   * - R33
     - A spectrum read during BIST, in the accepting cycle or just after
       BIST_BUSY falls returns the engine's data with no flag, in revisions
       1 and 2.
     - medium
     - Fixed in revision 3 (release 1.5), in metal on every part: a part 0
       read while ``BIST_BUSY`` is 1 or in the accepting cycle is refused,
       sets ``TABLE_REFUSED`` and loads no response, and the store takes a
       read once the run has fallen (R72 for why no response of 0).
     - ``+test=bist_spectrum``, ``make errata-faults``, runs/eco_3.rst.
   * - R34
     - The ECO stage wrote its slack but never failed on it, and the new path
       from the run flop lost 0.37 ns in a trial.
     - medium
     - The stage fails below +0.20 ns setup or +0.05 ns hold or on a limit
       miss, and reports the paths through every touched net. Gate
       unit 1 gets the run from a spare inverter near it, not a wire
       across the die.
     - build/rev2/eco/summary.txt and touched_paths.rpt.
   * - R35
     - The change script named a wrong net in its header and checked no input
       pin.
     - low
     - Header corrected; every rewired pin's old net is checked, through
       repair buffers.
     - A base whose net changed stopped the stage (seen once on a rebuilt
       base).
   * - R36
     - The spare choice weighs only the loads and the driver of one net, not
       every pin the spare joins.
     - low
     - None for revision 2, whose timing is met.
     - runs/eco_2.rst (distances from the pins).
   * - R37
     - The router moved the wire of an untouched net beside a used spare, and
       the change record does not list it.
     - low
     - Sign-off's frozen check gives the nets rerouted from the layouts
       themselves.
     - ``frozen`` figures in runs/eco_2.rst.
   * - R38
     - ``trst_n`` in the cycle that accepts a BIST request can leave the run
       set while the register file took a table access, or the
       reverse.
     - low
     - Fixed in revision 3: the TAP reset's second synchronizer stage has no
       reset, so ``trst_n`` reaches the request's synchronizer at a ``clk``
       edge and a request taken in that cycle runs in every unit.
     - ``+test=bist_trst``, ``make errata-faults``, sign-off ``crossings``,
       runs/eco_3.rst.
   * - R39
     - A skew-table write taken in the cycle before ``rst_n`` falls is
       dropped.
     - low
     - Fixed in revision 3 (R70): the core and hard resets' second stages
       have no reset, so ``rst_n`` takes effect at a ``clk`` edge, and a write
       taken at the edge before reaches the table at that edge.
     - ``+test=reset_table``, ``make errata-faults``, runs/eco_3.rst.
   * - R40
     - A ``CTRL`` write that enables a lane in the accepting cycle starts a
       BIST with the lane enabled, and its events are dropped without
       ``EVENT_LOST``.
     - low
     - Fixed in revision 3: the start condition takes the lane enables'
       next state, so the request is refused and the lane counts as usual.
     - ``+test=bist_lane``, ``make errata-faults``, runs/eco_3.rst.
   * - R41
     - READY still reads 1 in the first cycle of a run, the start-cycle
       bullet claimed the table is left as it was, and the revision 1
       row spoke of cycles after the end.
     - low
     - Wording corrected in the specification.
     - ``+test=bist_table`` sweeps.
   * - R42
     - The clock-gate enables read +0.98 ns after the tree, above the tree
       step's 0.3 ns margin, so the repair there leaves them alone, and at 10
       ns the class lost 0.45 ns on the way to sign-off.
     - high
     - The grade's tree step repairs setup to 0.6 ns (``CTS_SETUP_MARGIN``).
       Early clock taps were kept in reserve and not needed.
     - Grade sign-off ``slack``; ``make GRADE=111 path-classes``: +0.772 ns.
   * - R43
     - An early clock tap for the frame controller's flops would need about
       0.66 ns and would take setup from their inputs and hold from their
       fan-out and scan links.
     - medium
     - Not used, since the enables met without it (R42).
     - Grade sign-off ``slack`` hold in every mode: +0.067 ns.
   * - R44
     - ``response_data`` reads +0.33 ns after the tree, above the margin, and
       lost 0.80 ns between the tree and sign-off at 10 ns. Its worst path at
       9 ns starts at the core reset synchronizer.
     - high
     - The 0.6 ns tree margin (R42).
     - Path classes on the grade's sign-off: +0.601 ns.
   * - R45
     - ``correct_time`` to ``out_bin`` projects to about +0.18 ns, and
       removing buffer chains with an empty or unmatched list would strip
       every buffer, the clock tree too.
     - medium
     - The 0.6 ns tree margin. No buffers were removed.
     - Path classes: +0.607 ns. ``make GRADE=111 route-clock-report``: no
       clock net without a tree.
   * - R46
     - The macro reads need no useful skew, and an earlier macro clock would
       take setup from every input pin of a bank, which no class measured.
     - medium
     - No skew on the macros.
     - Path classes: +0.386 and +0.274 ns. Sign-off ``slack`` covers the
       macros' input pins.
   * - R47
     - The status registers sit 0.428 ns before the capture flops after the
       tree, against the clock step's 0.45 ns stop and sign-off's 0.5 ns
       window.
     - medium
     - None; re-read after routing.
     - ``make GRADE=111 route-clock-report``: 0.442 ns. Grade sign-off
       ``clocks``.
   * - R48
     - Classes were missing: the event inputs, paths into the early status
       registers, the crossings and resets at 9 ns.
     - low
     - Event inputs added to the path classes. The others are held by sign-
       off's own checks.
     - Path classes: event inputs +1.518 ns. Sign-off ``constrained``,
       ``crossings``.
   * - R49
     - The path classes measured setup at one corner only, and not at global
       route or after the ECO.
     - low
     - Hold by mode comes from sign-off. Classes are read after the tree and
       on the final layout.
     - Grade sign-off ``slack``; runs/grade111_1.rst.
   * - R50
     - Synthesis at 9 ns gave nearly the same netlist as at 10 ns, so the
       plan's claim that it maps for the shorter period does not hold.
     - low
     - The plan now says so: the layout's repairs close the grade.
     - build/g111/synth/cells.txt against build/rev2/synth/cells.txt.
   * - R51
     - The grade's flow changes edit scripts that the 100 MHz build runs,
       with no way to keep them out of it.
     - high
     - Grade settings are read from the environment with the 100 MHz values
       as defaults, and listed in a file that every layout step takes as an
       input, empty for the 100 MHz part.
     - A clean clone of 13d5559: base GDS equal to runs/base_1.sha256,
       revision 2 GDS f002e2f1... . ``make signoff`` in the release clone.
   * - R52
     - The floorplan derives the die from the netlist's area, so the grade
       keeps 3,115 um only by chance.
     - medium
     - ``CORE_SIDE_UM`` holds the grade's core side, and the floorplan stops
       if the area needs more.
     - ``make check-parts`` (outline and pins), seen to fail on a moved pin
       (``make check-parts-fault``).
   * - R53
     - The specification gave ``clk`` as 100 MHz and the status pins as
       stable for 20 ns only.
     - medium
     - Interface, Speed grades.
     - Sign-off ``design`` on the grade.
   * - R54
     - The grade's constraints match its limits, with 4.05 ns taken as 4.1
       ns.
     - note
     - None.
     - Sign-off ``sdc``, ``constrained``, ``exceptions``.
   * - R55
     - Stale figures in the plan (the status pad's delay, the cell count at
       10 ns).
     - low
     - Corrected in the plan.
     - None.
   * - R56
     - One core period is enough for the crossings.
     - note
     - None.
     - Sign-off ``crossings`` and ``constrained`` on the grade.
   * - R57
     - Partial load has two points to spare at 10 ns, so added buffers can
       cost it.
     - note
     - None.
     - Grade power check (``make GRADE=111 checks``).
   * - R58
     - The rule of no macro access a cycle either side of ``BIST_EN`` counts
       cycles, which are 9 ns in the grade.
     - note
     - None; the macros' timing is in ns and met at 9 ns.
     - ``+test=bist_table`` at 9 ns in the grade's bench.
   * - R59
     - The channel budget pooled both mouths of a channel. Traffic does not
       split evenly, and the lower channels are 117.4 um high, not 120 um
       (377 tracks a mouth with Metal3 at 0.5). On the first placement 612
       nets left bank 1's channel, 345 of them through its east mouth (91%),
       many of them the register file's frame settings placed inside it, and
       global routing overflowed by 104 tracks, 63 of them there.
     - must-fix
     - Each mouth is budgeted on its own (``make PART=compact
       channel-report``). Placing for routability made it worse (805 tracks).
       Giving the router 0.3 of Metal3 in place of 0.5, as the compact part's
       setting, raised a mouth to 433 tracks and brought bank 1's east mouth
       to 77% and the overflow at placement to 13 tracks (runs/compact_1.rst).
     - The route step's global route, which refuses overflow, and the
       channel report on the compact placement.
   * - R60
     - The band table gave the fitter (four lanes) and the frame settings,
       the two largest logic units, no place. The strip south of the spine is
       133 um high after halos, and on the first placement the fitter's lanes
       went to the east band and the spine, the frame settings to the strip,
       the spine and bank 1's channel.
     - must-fix
     - The plan now gives each unit's place as placement gives it, with its
       area: each fitter lane by the mouth of the bank it drains, the frame
       settings along the strip between the gate units and the fitter. No
       placement region is set, since routing and timing close without one;
       a region stays the next step if a mouth goes over its budget.
     - The channel report's area by unit, the overflow as in R59, and the
       timing classes at placement and at sign-off.
   * - R61
     - The requirements ask for a square core at 52% starting utilization,
       and the compact part starts at 70.4%. At 52% the die would be
       3,109 um, so the die limit and the 52% cannot both be met, and the
       floorplan check would fail the part.
     - must-fix
     - The check takes the part's target (70% +- 1) from the compact part's
       settings, and signoff/pending lists the requirements' 52% as unmet on
       the compact part, with its figure.
     - ``make PART=compact check-floorplan`` and ``check-utilization``.
   * - R62
     - Insertion delay and the status budget were not derived for the compact
       part. The fitter lanes' gates sit up to 2 mm from the clock entry, and
       on the first tree the status registers came out at 2.442 ns against
       the 2.35 ns budget (capture flops at 2.751 ns).
     - should-fix
     - The status registers' buffer hangs four buffers above their leaves
       on the compact part (``CTS_STATUS_EARLY_LEVELS``), which brought them
       to 2.319 ns, 0.432 ns before the capture flops.
     - The clock step's status check, ``make PART=compact
       route-clock-report`` and sign-off ``slack`` on ``status`` in ``func``.
   * - R63
     - ``trst_n`` lies wholly beside the keep-out and ``tdo`` straddles its
       south edge, so their wires run south in the 43.8 um between the core
       and the pad cells, which the core ring shares.
     - should-fix
     - The floorplan check lets east signal pads reach at most 100 um past
       the keep-out's south edge on the compact part, and its keep-out wire
       check holds every signal wire out of the keep-out on the routed
       layout.
     - ``make PART=compact check-floorplan`` on the routed layout, sign-off
       ``drc``.
   * - R64
     - The bond pad pitch falls to 84 to 89 um and the east bond pads stand
       14 um apart, and no package or bonding rule was written down.
     - note
     - The compact part's pad list and its integration notes give the pitch,
       the bond pad coordinates and what a package must give.
     - ``make PART=compact pad-list`` and sign-off ``drc``.
   * - R65
     - The grid section expected less drop on the smaller core. With the same
       strap pitch and nearly the same current, about the 100 MHz part's drop
       is expected.
     - note
     - Corrected in the plan.
     - Sign-off ``ir`` on the compact part.
   * - R66
     - The plan gave no spare coverage figures for the compact part.
     - note
     - None before layout.
     - ``make PART=compact spare-report`` on the routed layout.
   * - R67
     - I/O and hold with the pads moved: lane 1's pads face the south row of
       macros and lane 0's column bits run 1.0 to 1.6 mm to its table, and
       ``tdo`` runs about 2.9 mm to its pad.
     - note
     - None; the budgets hold by estimate.
     - Sign-off ``slack`` in ``func`` and ``shift`` at the slow corner, hold
       at the fast corner.
   * - R68
     - The outline has no headroom: 2,056.32 um is the largest core on the
       30.24 um grid under a 2,800 um die, so the netlist that enters
       placement can grow by about 3.7% before the floorplan stops.
     - note
     - Stated in the plan.
     - The compact part's floorplan log, sign-off ``die_area_um2``.
   * - R69
     - Revision 3 as first written took the reset off the skew-table request
       registers (for R39). ``table_request`` feeds the enable of its own
       command clock gate, so the four-state netlist simulation stayed at X:
       the X check failed on all three parts with 11 of 1,309 control pins
       unknown (the command gate, the lane and table-read gates, the skew
       macros' enables). The RTL simulation cannot show it.
     - high
     - The table registers keep their reset, and R39 is fixed by R70's means
       instead.
     - ``make check-xprop`` on each part's revision 3 netlist: 0 of 1,317
       and 0 of 1,309 control pins unknown.
   * - R70
     - R39 was not closed by registers without reset: ``take`` reads
       ``core_rst_n`` and ``host_valid`` as levels, which fell at any time in
       the cycle, and the 27 table-port registers took it through unequal
       logic, so a write meeting the reset could reach the table with an
       old or mixed address and data.
     - high
     - ``rst_n`` reaches the ``clk`` domain at an edge: ``SYNC_ASSERT`` on
       ``u_core_reset`` and ``u_hard_reset``, whose second stage has no
       reset, as ``u_tap_reset``'s. The specification gives the edge.
     - ``+test=reset_table``; equivalence and the X check on each part.
   * - R71
     - Equivalence of the first revision 3 netlists was inconclusive, and the
       change rests on nets named per part.
     - high
     - The refused read was changed (R72). Equivalence then passed.
     - ``make equiv-rev3`` on each part, exit 0.
   * - R72
     - ``bist_blocked`` came late into the response mux's select through the
       immediate read, which took the first trials below the setup floor
       (down to -0.834 ns on the 100 MHz part) and needed per-part relief
       buffers. Forcing an immediate read of 0 also failed equivalence,
       because synthesis had left that value free.
     - medium
     - A refused part 0 read loads no response: the immediate read takes the
       raw decode, and only the spectrum read, its pending flag and its
       address clock gates take the gated one. The relief buffers and the
       grade's input edit were dropped. The specification says that the host
       reads the word of the previous read command again.
     - The metal-fix stage's summaries (setup +0.276, +0.277 and +0.178 ns),
       ``+test=bist_spectrum``.
   * - R73
     - "No lane is ever enabled while a BIST runs" was not true: a ``CTRL``
       write during a run still enables a lane, which then takes no events
       because ``READY`` is 0.
     - low
     - Specification corrected (Events, Where requests meet).
     - ``+test=bist_lane``.
   * - R74
     - The TAP reset's second stage samples a first stage that ``trst_n``
       clears at any time and can go metastable, with about one ``clk``
       period less its clock-to-output, wire and recovery time to resolve
       (about 9 ns at 100 MHz, 8 ns in the grade, an estimate). The core and
       hard resets' stages are now alike. The crossings entry still spoke of
       two-flop synchronizers cleared by the pin.
     - low
     - Crossings reason corrected in the three configurations. The
       resolution time is an estimate, not a computed failure rate.
     - Sign-off ``crossings`` on each part.
   * - R75
     - The 27 table pins on tie-high cells 45 to 205 um away formed long,
       weakly held ``RESET_B`` nets.
     - low
     - Reduced with R69: revision 3 ties only the three synchronizer
       stages, on one tie cell, which stands 59 um from the pins' centre on
       the 100 MHz part but 207 and 201 um on the grade and the compact
       part, where no free tie-high is nearer. Not capped; listed as open.
     - The distances in each part's change record
       (flow/revision3/change_*.txt).
   * - R76
     - The store edit only shows at the pins after a failing BIST, since
       after a passing one the macro and its output hold zeros.
     - low
     - None in revision 3's runs beyond the planted fault of
       ``make errata-faults``; a stuck store bit would show it.
     - ``make errata-faults`` (``errata_store_read``).
   * - R77
     - Wording: the ``FLAGS`` row, the revision 2 row's "engine's data", the
       holding register after reset, and reads that meet ``rst_n``.
     - low
     - Corrected in the specification.
     - Reading of the text.
   * - R78
     - The plan's revision 3 table missed the per-part edits, and the
       register file's nearest spare groups are now used up in part.
     - note
     - Plan updated. The spares left stand in each part's spare report.
     - ``make spare-report`` on each part's revision 3 layout.
   * - R79
     - The plan kept edge 9 free for a second broadcast register on the
       larger array. The released RTL already gives the crossbar slot
       register (edge 5) and the queue write (edge 6) an edge each, so port A
       takes the write at edge 9 and the latency testbench prints 9 on all
       three released parts. One more register would make it 10, over the
       limit.
     - high
     - No second broadcast register. The path from the slot register to the
       farthest bank's queue must close in one cycle, and if it cannot, the
       broadcast takes the queue write's edge by loading the queue entries
       straight from its register.
     - The latency testbench built for 512 columns on bank 7 (at most 9), and
       sign-off ``slack`` on the broadcast paths at the slow corner.
   * - R80
     - At 52% the core is about 3,205 um a side, and the released bank array
       grown to eight pairs does not fit it: two columns of four pair rows
       need 3,574 um of height and four columns 3,869 um of width. Three
       columns leave 22 um across, and fit in height only if the skew tables
       and both spectrum macros share one row on the south edge. The
       broadcast from the southwest root then runs up to about 3.9 mm,
       against about 2.1 mm on the released array.
     - medium
     - The plan takes three columns of pairs with two spines and one south
       row of small macros, and its area sum checks that arrangement. The
       empty ninth place is the northeast one, which brings the farthest
       channel mouths to about 3.0 mm.
     - ``make PART=512 check-floorplan`` at 52%, and the broadcast's worst
       path at placement.
   * - R81
     - With 512 columns a ``SKEW0`` ending at ``0x11FF`` overlaps a ``SKEW1``
       that still starts at ``0x1100``, so an address such as ``0x112C``
       reaches two entries. Twenty fail bits do not fit a 16-bit
       ``BIST_RESULT`` or MBIST register beside the status bits: buffer 1 of
       bank 6 would land on ``PASS``. ``ID`` bits 7:0 come from the revision
       ties, so the first 512-column part would read ``0x5D01`` like a
       revision 1 part. A column-count field would have to read 0 at 256
       columns to keep the released parts equivalent.
     - medium
     - ``SKEW1`` starts at ``0x1000`` plus the column count, the fail bits go
       on in ``BIST_RESULT_HI`` at ``0x001A`` and a 24-bit MBIST register
       with a BSDL of its own, and the part reads ``ID`` ``0x5E01`` and
       IDCODE ``0x15D48001``. The high byte of ``ID`` tells the parts apart,
       and no register holds a column count.
     - Bench runs at 512 columns that write and read both tables across
       ``0x1100`` to ``0x13FF``, a BIST with a stuck bit in bank 6's buffer 1
       and in spectrum macro 1, and the ``ID`` and IDCODE reads. The
       boundary-scan run takes its register from the part's BSDL.
   * - R82
     - Equivalence alone does not keep the released layouts. They are rebuilt
       from synthesis and held to their GDS checksums, and a parameter in a
       module renames what synthesis makes (a generate block around the skew
       table renames ``u_skew``). A released GDS would then change while
       equivalence still passes, and revision 3's change, which finds its
       nets by their synthesized names, could miss them.
     - medium
     - Every RTL file as revision 3 released it is kept before the parameter
       goes in, and the released parts build only from those copies. The
       parameterized RTL at 256 columns is proved equivalent to the kept
       revision 3.
     - Every released GDS equal to its record in ``make signoff``,
       ``make signoff-111`` and ``make signoff-compact``, and that
       equivalence proof.
   * - R83
     - The comment on the 512-column part's locked cell count called 72,000
       a ceiling, but sign-off lets synthesis reach 1.5 times the planned
       size, which is 108,000 cells.
     - low
     - The comment now calls the figure the planned size at twice the
       estimate. The value stays, as on the released parts.
     - The first synthesis's cell count against the estimate of about
       36,000, reported in the plan.
   * - R84
     - The port registers of the 512-column part sit much farther from the
       clock pad. Measured pad to pad, the status pads are about 3.5 mm from
       ``clk`` (2.7 mm on the 100 MHz part) and ``ev1_ts[0]`` near the
       southeast corner about 4.7 mm (3.6 mm). The status registers must stay
       at or under 2.35 ns and every port register within 0.45 ns of them, so
       no capture flop may be later than about 2.8 ns. The released status
       branch took 2.082 ns, which leaves 0.27 ns for 0.8 mm more, and the
       released free-running trunk ran at about 0.7 ns a mm (1.035 ns over
       1.5 mm), which puts the status registers near 2.6 ns. Lane 1's pads
       span about 2.4 mm of the south edge, so a branch fed from its west end
       spreads them by well over the window. The plan starts from the compact
       part's four early levels, which were tuned for a 2.4 mm reach.
     - high
     - The plan derives both branches before the floorplan, from the kit's
       clock buffers and the routed lengths. The status registers get a
       buffered trunk of their own from the ``clk`` pad to the east band, and
       lane 1's branch is fed at the middle of its pads. Both are built
       before the rest of the tree and kept out of its balancing. The tree
       step fails when a status register is over 2.35 ns or a port register
       is outside the 0.45 ns window.
     - The clock report of the first tree at 512 columns (status registers
       and both lanes' capture flops), then sign-off ``slack`` on the status
       outputs and the port-register skew in ``func`` at the slow corner,
       and event-input hold at the fast corner.
   * - R85
     - The plan's figure for the 512x16 table (about -0.3 ns into
       ``correct_time``, +0.2 ns with the macro clocked 0.5 ns early) holds
       only with the table against its gate unit. The floorplan puts both
       tables in the south row but lane 0's receiver and gate unit in the
       west band, and lane 0's column pads stand 1.5 to 2.5 mm north of that
       row. A gate unit beside its pads leaves over a millimetre of wire
       between the table's outputs and the subtraction, which the 0.2 ns
       cannot pay for. The table's output also feeds the host's table read,
       and both spectrum macros' outputs now pass a select on column bit 8,
       on their way to the register file in the east band about 3 mm away.
       Its ``response_data`` was the released parts' tightest register path
       (+0.333 ns), and the plan estimates neither path.
     - medium
     - The plan names the places. Lane 0's table stands at the west end of
       the south row with the gate unit's subtract and bin stages beside it,
       so that only the path from the capture flops to the table's address,
       which has several ns of slack, crosses the distance. Lane 1's table
       stands under its column pads. Host read data from the tables and the
       spectrum macros is registered beside the macros, which the turnaround
       byte allows, or the plan gives those paths a budget.
     - The path-class report at the first placement at 512 columns, sign-off
       ``slack`` in ``func`` and ``bist`` at the slow corner on the skew
       table read and on ``response_data``, and a bench run that reads both
       tables and columns on both sides of 256.
   * - R86
     - The plan lists the broadcast, the skew table read and the status path
       as the 512-column part's timing risks, but not the clock-gate enables.
       On the released parts that class came from the frame controller's flop
       at a 2.73 ns leaf into a bank gate behind the clock entry at 2.07 ns,
       with +0.600 ns at 10 ns, and the grade needed the tree step's 0.6 ns
       repair margin for it. The frame controller stays in the east
       band and the bank gates at the entry on the west, so the path grows by
       about 0.8 mm with the core side, and the leaf gets later as the tree
       deepens while the entry gates do not. With eight bank gates on
       ``clear_one`` instead of four, the class comes to about zero before
       the tree step's margin.
     - medium
     - The enable terms from the frame controller are retimed so that each
       bank gate's last source is a register beside the entry, decided one
       cycle earlier, or the frame controller moves next to the entry. The
       512-column part's closure plan lists the class and repairs it after
       the tree with the 0.6 ns margin, as the grade does.
     - The path-class report at the first tree at 512 columns, and sign-off
       ``slack`` on the clock-gate enables in ``func`` at the slow corner.
   * - R87
     - The requirements define partial load as two banks masked at half rate.
       The plan and the specification take four of eight banks on the
       512-column part (``BANK_MASK`` ``0x0F`` or ``0xF0``) without stating
       this as a reading. With two of eight masked, six banks would take
       events and six would be drained, against two of four on the released
       parts, and the ratio would rise well above their 46.8% to 48.0%. Even
       at four of eight the margin is thin. The free-running tree grows
       with the core (about 1.8 times) and the load-dependent power with the
       cells (about 1.25 times), which takes the released 48.0% (idle 7.1%)
       to about 49.6%.
     - medium
     - The plan states the reading (half the banks, as two of four are on
       the released parts) with its reason, and the README's target table
       names the condition that was measured. The power plan estimates the
       ratio for the larger tree and names the next measure for a first run
       above 48%.
     - The project's power script on the partial and full-load windows at
       512 columns, with ``BANK_MASK`` ``0x0F`` and with ``0xF0``.
   * - R88
     - The specification's Revisions section still tells host software to
       tell revisions apart by the low byte of ``ID`` or by the IDCODE's
       version field. A host written to it reads ``0x5E01`` or version 1 on
       the 512-column part as revision 1 of the 256-column part and uses the
       256-column map. Its lane 1 table then goes to ``0x1100``, which on this
       part is ``SKEW0[256..511]``, so lane 0's upper half is overwritten and
       lane 1's table is never loaded, with no flag, since every address is
       in the map.
     - medium
     - Revisions says that the low byte and the version field count the
       revisions of the part that ``ID`` bits 15:8 and the IDCODE part number
       name, and that a host reads those first, and its table lists the
       512-column part. Version numbers that go on from 4 on the new part
       would remove the ambiguity of either field alone.
     - Reading of the text, and the bench's ``ID`` and IDCODE reads at both
       sizes.
   * - R89
     - Fitter lane ``l`` drains banks ``l`` and ``l+4``, and the plan numbers
       the eight places row by row (0 to 2 south, 3 to 5 middle, 6 and 7
       north). Every lane then serves two channels in diagonal places about
       1.8 mm apart, and lane 2 serves bank 2 in the southeast place and bank
       6 in the northwest one, about 3.6 mm apart. The plan places no fitter
       lane, so the drain's addresses, 32-bit read data and clear writes
       cross the array on the spines and mouths that the broadcast needs.
     - medium
     - The places are numbered so that banks ``l`` and ``l+4`` stand next to
       each other (0 to 2 in the south row, 4 to 6 in the middle row, 3 and 7
       in the north row), which brings each lane's two channels within about
       0.9 mm of each other, and each lane is placed beside them. Bank 7 stays one of
       the two farthest places from the broadcast root. The plan gives the
       drain's longest route and its share of the mouths.
     - The floorplan check's macro places, ``make PART=512 channel-report``
       on the first placement, and the drain's worst path at placement.
   * - R90
     - Three statements disagree with the 512-column sections that rest on
       them. The plan's Pipeline and latency table still numbers edges 0 to 7
       with no queue-write stage, while the 512-column Latency table and R79
       count nine edges with one. The specification's Frames section gives
       about 2,100 cycles for the planned two fitter lanes and says that the
       512-column part also takes about 2,100, but the 256-column parts are
       built with four lanes and drain in about 1,040. The BIST text says
       that an accepted request clears ``FAIL``, which no word holds, so it is
       open whether the fail bits of ``BIST_RESULT`` and ``BIST_RESULT_HI``
       read 0 during a run.
     - low
     - The plan's table gets the nine edges, the Frames sentence the built
       lane count, and the BIST text states that an accepted request clears
       every fail bit of both words.
     - Reading of the text, and a bench run at 512 columns that reads
       ``BIST_RESULT_HI`` during a BIST that follows a failing one.
