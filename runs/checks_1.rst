Netlist checks 1: the project's own checks on the placed, clock-tree and routed netlists
========================================================================================

What was run
------------

``make checks`` runs the project's own netlist checks from
``scripts/checks.mk``, and ``make check-faults`` runs each of them on its
planted fault from ``tests/cases/``. The layout and the testbench changed
several times while we worked, so the runs below read copies taken at one
moment: the placed, clock-tree and routed netlists with their DEFs (from
``build/place``, ``build/cts`` and ``build/route``, ``FITTER_LANES`` = 4, 6,546
flops of which 6,401 are scan flops) and the testbench files of the same
moment. Each run set ``CHECK_NETLIST``, ``CHECK_DEF`` and ``CHECK_DIR`` on the
command line. No final netlist from the GDS step and no SPEF existed yet. The
routed layout's power uses the router's own extraction, the other two use
placement estimates of the wires, and all three are estimates that rest on the
SRAMs' typical Liberty.

The bench files were given on the command line (``BENCH_FILES``), because the
bench's file list in ``design.json`` does not yet name the pins interface and
the bench package.

Results
-------

=====================================  ====================  ====================  ====================
check                                  placed                clock tree            routed
=====================================  ====================  ====================  ====================
clock-gate share (at least 90%)        96.8%                 96.8%                 96.8%
X after reset, 1,295 control pins      none unknown          none unknown          none unknown
scan chains traced (flops)             1,600 x 3, 1,601      1,600 x 3, 1,601      1,600 x 3, 1,601
scan shift at 40 ns                    every bit             every bit             every bit
boundary scan                          pass                  pass                  pass
memory BIST register                   ``6000``              ``6000``              ``6000``
full-load standard cells               20.40 mW              29.19 mW              26.51 mW
idle / full (at most 15%)              7.1%                  12.5%                 13.7%
partial / full (at most 50%)           **57.1%**             **61.8%**             **62.8%**
macro enables, idle and partial        none                  none                  none
utilization, core less keep-out        52.4%                 53.5%                 53.6%
=====================================  ====================  ====================  ====================

The X check drives ``rst_n`` and ``trst_n`` low with ``spi_cs_n`` high for 16
cycles and then idles for 1,500 cycles, through the histogram clear, until
``status[0]`` rises. From the eighth cycle of reset on it samples, on every
falling clock edge, the four status pins, the enables of the ``spi_miso`` and
``tdo`` pads, the clock, enable and BIST pins of the eleven macros, and the
enable of every clock gate. These are the pins where an unknown value is
silently turned into a wrong one: the kit's SRAM model skips an access whose
``MEN`` is unknown, a gate with an unknown enable passes an unknown clock to
everything behind it, and an unknown pad enable drives the board.

The three power windows are 10,400 ns at full load and 10,380 ns in idle and
at partial load. Activity comes from the netlist itself, dumped over each
window, and covers at least 99.95% of the pins. On the routed layout:

::

  full     423169..433569 ns (10400 ns), standard cells 26.511 mW (sequential 11.941, combinational 2.508, clock 12.063), macros 56.019 mW
  idle     25339..35719 ns (10380 ns), standard cells 3.620 mW (sequential 0.682, combinational 0.013, clock 2.925), macros 0.005 mW
  partial  423589..433969 ns (10380 ns), standard cells 16.654 mW (sequential 6.536, combinational 1.364, clock 8.754), macros 23.419 mW
  PASS power idle/full: 13.7% of full-load standard-cell power (3.620 of 26.511 mW, at most 15%)
  FAIL power partial/full: 62.8% of full-load standard-cell power (16.654 of 26.511 mW, at most 50%)

Partial load misses
-------------------

We split the placed netlist's standard-cell power by unit, with each clock
gate counted in the unit of the flops it drives. The clock tree's buffers
carry no unit's name, so this is done before the tree:

=========================  =========  =========  =========
unit                       full       partial    idle
=========================  =========  =========  =========
fitter                     7.40 mW    4.40 mW    0.00 mW
unnamed logic              4.29 mW    2.24 mW    0.02 mW
banks 0 and 1              2.42 mW    1.84 mW    0.00 mW
banks 2 and 3 (masked)     2.41 mW    0.05 mW    0.00 mW
register file              1.13 mW    1.13 mW    0.93 mW
gate units                 1.25 mW    0.91 mW    0.00 mW
everything else            1.49 mW    1.09 mW    0.50 mW
=========================  =========  =========  =========

The masked banks are quiet, but three parts do not fall with the load. The
fitter drains the two unmasked banks and writes zeros for the masked banks'
128 columns, and over the window it spends 59.5% of its full-load power. The
gate units spend 72.5% at half the event rate. The register file draws the
same 1.1 mW at any load. In idle, 0.66 mW of it goes to its 418 fine-grained
clock gates, which sit on the free-running clock and take every edge, and
0.13 mW to 29 ungated flops. The clock tree then adds most to the runs whose
gates stay open, and the ratio rises from 57% to 62 or 63%. The fix lies in
the RTL's gating of the fitter, the gate units and the register file, and is
not made here. The idle ratio passes, but the tree brings it to 13.7%, close
to its limit.

Other findings
--------------

The clock-tree step removed the scan tail buffers ``u_scan_tail.u_tail1`` to
``u_tail3``, which the placement step marks do-not-touch only in its own
session, and routing keeps them out. The chains still end on the status pins
and shift correctly, so the chain tracer follows a chain to the input that
the test-mode mux passes to ``status[i]`` and only notes a missing tail
buffer. The floorplan check, which looks for the tail buffers, fails its three
chain items on the clock-tree and routed DEFs.

The clock-tree and routed netlists shift every chain without a wrong bit in
the zero-delay simulation, so their tree buffers cause no race between flops
there.

Planted faults
--------------

``make check-faults`` found every fault on all three netlists:

===============================  ==================================================  =======================================
case                             fault                                               report
===============================  ==================================================  =======================================
``clock_gates_ungated.v``        four flops, one behind a working gate               share 25.0%
``xcheck_phase_unreset.sed``     the status phase flop loses its reset               ``status[3]`` and ``status[0]`` unknown
``scan_broken_chain.sed``        one flop's scan input tied low                      chain 2 stops, its bits go wrong
``boundary_swapped_pins.sed``    bond wires of ``ev0_col[0]`` and ``[1]`` crossed     7 mismatches in SAMPLE and EXTEST
``mbist_stuck_bit.sed``          bit 31 of bank 2 buffer 1's BIST data stuck at 0    register ``4020``, failing macro 5
``power_*.rpt``                  an idle run at a third of full load                 idle 34.3%, partial 100%
``macro_enables_bad.vcd``        a masked bank's macro and the spectrum enabled      both checks fail
===============================  ==================================================  =======================================

Not checked
-----------

The final netlist of the GDS step and a sign-off SPEF did not exist, so no
figure here is from the final layout. The memory BIST and boundary-scan runs
use the kit's behavioural SRAM models, and every simulation here runs without
delays.
