Power 2: standard-cell power at partial load
============================================

The netlist checks of runs/checks_1.rst left partial load at 62.8% of
full-load standard-cell power on the routed layout, against a limit of 50%.
Three parts did not fall with the load. The fitter's root gate stayed open
for the whole drain, so the two lanes whose banks were masked took every
edge while they fed 128 zero words through the pipeline, and the two busy
lanes spent the same power on a sparse frame as on a full one. The gate
units took every edge in their correction stage. The register file kept
418 fine-grained gates and 29 ungated flops on the free-running clock, which
cost 1 mW at any load, and more once the clock tree fed them.

What we changed
---------------

Fitter. Each lane has its own gate, open from the start until its last word
has left its result queue. A word whose two counts are zero loads only its
flags, so the counts, weights, products, pairs and sums keep their values,
and the column number loads once a column. While a lane's pipeline is
empty, a masked bank's zero words go straight into its result queue, so a
lane with a masked bank is clocked for 70 cycles instead of 294 (the lane
gate's enable in the partial run). The spectrum words of a masked bank are
still written as zero, as the interface document says, so neither the
document nor the model changes.

Register file. The shadow and frame settings and the fitter's snapshot take
their clock from a gate that opens for a settings write or a swap. The host
side (command hand-over, settings writes, table and spectrum requests and
the response) has a gate that is open from a new toggle until the command's
pulses have fallen and its response is loaded. The event counters have a
gate that opens for an increment or a clear. The upper 24 bits of the frame
age and of each counter load only on a carry out of the low byte. Only the
toggle synchronizer, the flags and ready are left on the free-running clock.

Other units. Each of the seven March engines has a gate that is open while
run or busy is 1. The gate units load the correction stage only for an
event (the enable is a clock gate, so the macro path gets no multiplexer).
The crossbar loads a bank's slot fields only for events that go on to that
bank.

The lane and engine gates first sat behind their unit's root gate. That put
their registers a gate deeper than any other, and the clock-tree step raised
the insertion delay from 2.47-2.68 ns to 2.78-2.93 ns. They now take the
free-running clock beside the root gates, which leaves 2.51-2.68 ns. The
root gates at the clock entry are still the nine of the plan.

The power check could not read the first dump of the new netlist. The power
tool's VCD reader takes an identifier code that begins with ``#`` after a
real or vector value for a time stamp and stops with ``stoll``, and one more
net had moved such a code behind a real value of an SRAM model.
``scripts/vcd_ids.py`` now renames those codes before the dump is kept.

Results
-------

Both columns come from the same flow and the same testbench, the routed
ones from the router's extraction. The routed "before" repeats
runs/checks_1.rst to the microwatt.

=====================================  ==============  ==============  ==============  ==============
figure                                 placed before   placed after    routed before   routed after
=====================================  ==============  ==============  ==============  ==============
full-load standard cells               20.40 mW        17.24 mW        26.51 mW        21.56 mW
idle / full (at most 15%)              7.1%            3.7%            13.7%           9.3%
partial / full (at most 50%)           57.1%           **44.4%**       62.8%           **48.5%**
setup WNS, slow corner                 +1.440 ns       +1.273 ns       +0.076 ns       **-0.178 ns**
cells after synthesis                  28,597          28,987
clock-gate share of flops              96.8%           97.2%
=====================================  ==============  ==============  ==============  ==============

Split of the placed netlist's standard-cell power, in mW. Each named cell
counts in its unit, and an unnamed cell or clock gate in the unit of the
cells it drives:

=========================  =====  =======  =====  =====  =======  =====
unit                       before                 after
-------------------------  ---------------------  ---------------------
..                         full   partial  idle   full   partial  idle
=========================  =====  =======  =====  =====  =======  =====
fitter lanes 0 and 1       4.35   4.52     0.00   3.91   3.07     0.01
fitter lanes 2 and 3       4.75   0.86     0.00   4.06   0.13     0.00
fitter writer              0.18   0.23     0.00   0.19   0.22     0.00
banks 0 and 1              2.97   2.25     0.00   2.63   1.92     0.04
banks 2 and 3 (masked)     2.90   0.08     0.00   2.62   0.04     0.04
gate units                 2.17   1.37     0.00   1.88   1.08     0.02
crossbar                   0.86   0.47     0.07   0.79   0.38     0.07
register file              1.19   1.16     0.95   0.33   0.28     0.15
event receivers            0.52   0.36     0.18   0.44   0.30     0.18
spectrum store             0.14   0.14     0.14   0.04   0.04     0.04
everything else            0.37   0.21     0.09   0.35   0.19     0.08
=========================  =====  =======  =====  =====  =======  =====

On the routed layout the clock tree still adds 4.1 points to the ratio
(from 44.4% to 48.5%). Its free-running part costs 1.4 mW at any load, and
the tree below the open gates scales with them. The commit messages give the
placed figures after each step (57.1%, 50.2%, 46.9%, 44.7%, 44.6%, 44.4%).

The bench passes on the RTL in all 16 runs, the latency run still gives 9
cycles, equivalence of the placed netlist with the RTL ends in exit 0, and
all eight netlist checks pass on the routed layout (clock gates, X after
reset, scan, boundary scan, memory BIST, power, macro enables and
utilization). The mutants leave the same three survivors as before this
work, and the coverage, crossings and structure checks pass. The bench runs
only the four-lane build, so we also ran a copy of the RTL with
``FITTER_LANES`` set to 2 (masks, partial, frames and workload runs) and to 1
(masks and partial), where a lane meets a masked bank after an unmasked one.
All of them pass, and their drains take 2,060 and 4,106 cycles.

Commands
--------

::

  make place SYNTH_THREADS=4 PNR_THREADS=4
  make check-power CHECK_NETLIST=build/place/sundial_chip.v CHECK_DEF=build/place/sundial_chip.def CHECK_DIR=DIR
  make build/final/sundial_chip.def LAYOUT_THREADS=4 PNR_THREADS=4
  make checks CHECK_DIR=DIR
  make equiv
  make latency
  signoff run signoff/sundial_chip.toml --only bench,mutants,rtl --out DIR -j 4
  signoff run signoff/sundial_chip.toml --only coverage,crossings,structure --out DIR -j 4

The split by unit reads ``report_power -instances`` over each window's
activity with the placed layout, as ``scripts/power.tcl`` sets it up, and
sums the cells by name. That script is not part of the project.

Open and unchecked
------------------

Routed setup WNS is now -0.178 ns at the slow corner, on the ``status``
outputs (-0.624 ns TNS over the four pins). The status flops see 2.72 ns of
clock insertion delay against 2.62 ns before, and before this work the same
path met by only 0.076 ns. The plan budgets 2.35 ns for that delay, which no
tree of this flow has met. A shorter branch to the status flops, or a tree
with less insertion delay, is needed whatever the gating.

The placed ratio is 44.4%, not the 40% that would leave room on the routed
layout, and the routed 48.5% is only 1.5 points under the limit. What stays
high at partial load is the fitter writer, which writes all 256 words, the
event receivers' capture flops, the register file's remaining gates and the
free-running part of the clock tree.

The busy lanes save most of their power on zero words, so their figure
depends on how sparse the drained frame is. The partial run drains a frame
of about 2,000 cycles at half rate, where most words are zero. A frame long
enough to fill most words at half rate would leave those two lanes near
their full-load power, about 3.9 mW.

The rtl check passes, but 126 of its 22,594 compare points, all in the
fitter lanes' products, rest on 20,000 random cycles and not on a proof. No
figure here comes from the final layout's SPEF, and gate simulation, timing
at the other corners and the whole sign-off were not run.
