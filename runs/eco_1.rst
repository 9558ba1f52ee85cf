ECO 1: repair on extracted wires after routing
==============================================

The ECO step (``make eco``, flow/eco.tcl) reads the routed DEF, extracts the
routed wires and times the three modes (``func``, ``shift``, ``bist``) at the
slow and the fast corner in one session, each mode with its own constraints.
It reports setup and hold at both corners and the slew, capacitance and
fanout limits, one line per mode and corner, with the paths in
``build/eco/``. Where nothing violates it copies the routed DEF and netlist
unchanged, so the GDS is the same as before. Where something does, it
repairs on all six scenes at once, so a hold buffer for shift mode is timed
in func mode too, routes the touched nets again and times every mode a
second time.

Extraction
----------

The extraction uses the kit's rules with sign-off's via resistances and its
scale on capacitance (1.12 at slow, 0.88 at fast). The 70 um pin squares of
the bond pads read as about 1.6 pF on every pad net, which sign-off does not
see, so the nets of the ports are left out of the SPEF. With those settings
the step read the routed layout of sign-off 4 as follows:

======================  ===========  =========
figure                  ECO step     sign-off 4
======================  ===========  =========
func setup, slow        0.146 ns     0.268 ns
func hold, slow         0.390 ns     0.388 ns
func hold, fast         0.150 ns     0.149 ns
shift setup, slow       1.843 ns     1.844 ns
shift hold, slow        0.459 ns     0.457 ns
shift hold, fast        0.176 ns     0.177 ns
======================  ===========  =========

Hold agrees within 2 ps. Setup in func mode reads 0.12 ns worse than
sign-off on the gate unit's ``out_bin`` paths, whose nets have more coupling
in the router's extraction than in sign-off's. The step is therefore
pessimistic on setup, which costs at most some needless sizing.

On that layout every line reads ``0 failing`` and the step ends with
``ECO nothing violates in any mode``. Its DEF and netlist are byte for byte
those of the routing step (checked with ``cmp``). The step took 5 s.

Cause of the test misses
------------------------

To see the repair work, the routing step was run on the clock tree DEF with
its shift-mode hold margin at 0 instead of 0.25 ns. That change was made in
a copy of flow/route.tcl for this test only. On the global routes shift hold
then read +0.101 ns, but on extracted wires the chain head behind
``scan_in[0]`` misses at the fast corner, as the margin was meant to cover:

::

  ECO before shift fast: setup 5.189 ns (0 failing), hold -0.011 ns (1 failing), slew 0, cap 0, fanout 0

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint: u_core.u_regs.u_frame.edge_shadow[338]$_DFFE_PP0P_
     0.082    1.069 ^ hold2659/X (sg13g2_dlygate4sd1_1)
            1.080   data required time
           -1.069   data arrival time
           -0.011   slack (VIOLATED)

The next head, behind ``scan_in[2]``, passed with 0.026 ns.

Fix
---

The step found only hold misses, so it ran hold repair alone, with a margin
of 0.03 ns. It added 115 buffers and delay cells and resized 17 cells, which
changed 249 nets, new ones included. Only new and resized cells were allowed
to move. The changed nets lost their wires and were routed again. The
router ended with no violations and no antenna faults, and the fillers went
back in. After the repair the chain head reads:

::

     0.234    1.221 ^ hold2659/X (sg13g2_dlygate4sd3_1)
     0.235    1.456 ^ hold1/X (sg13g2_dlygate4sd3_1)
     0.082    1.538 ^ hold19/X (sg13g2_dlygate4sd1_1)
            1.080   data required time
           -1.539   data arrival time
            0.458   slack (MET)

The hold repair also pads ends that pass narrowly, which is where most of
the 115 cells went. With a margin of 0 (``ECO_HOLD_MARGIN=0``) it added 22
cells and left 0.072 ns of hold at the fast corner. In a copy of the step
without the hold repair, the pass that puts a delay cell in front of each
end left failing added one ``sg13g2_dlygate4sd3_1`` before the chain head,
and shift hold at the fast corner became +0.026 ns.

Before and after, worst slack in ns with the failing ends in brackets:

=====  ======  ===============  ==============  ===============  ==============
mode   corner  setup before     setup after     hold before      hold after
=====  ======  ===============  ==============  ===============  ==============
func   slow    0.179 (0)        0.179 (0)       0.213 (0)        0.268 (0)
func   fast    3.793 (0)        3.793 (0)       0.046 (0)        0.089 (0)
shift  slow    1.777 (0)        1.777 (0)       0.118 (0)        0.234 (0)
shift  fast    5.189 (0)        5.189 (0)       -0.011 (1)       0.089 (0)
bist   slow    0.179 (0)        0.179 (0)       0.213 (0)        0.268 (0)
bist   fast    3.793 (0)        3.793 (0)       0.046 (0)        0.089 (0)
=====  ======  ===============  ==============  ===============  ==============

No slew, capacitance or fanout limit was broken before or after, counting
every pin but those of the pad cells. The step took 16 s on 4 threads.

Sign-off's ``slack,electrical`` on the repaired DEF passed slack in all 60
items (setup +0.298 ns, hold +0.084 ns, shift hold +0.084 ns at the fast
corner). Electrical failed only on the two tri-state pads that are pending
already.

Not checked
-----------

The repaired test layout was not streamed, and the kit's DRC, LVS and
antenna decks were not run on it. Equivalence was not run again, since the
repair added only buffers and delay cells. The test had no setup or limit
misses, so those two repairs were not exercised. The step does not fail
when misses remain after its round: it reports them and writes the DEF.

Since this run
--------------

The step's default hold margin went up from 0.03 to 0.05 ns, so that its
repairs leave some room over the few picoseconds by which its extraction
and sign-off's may differ. The test above ran on the layout of sign-off 4
(die 3,176 um). On the layout of sign-offs 5 and 6 (die 3,115 um), with the
routing step's shift-mode margin at 0.1 ns, the step read hold at +0.067 ns
in every mode and passed the layout on unchanged. Sign-off read +0.065 ns.
