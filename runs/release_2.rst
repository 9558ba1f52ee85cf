Release 2: sign-off and release of version 1.1
==============================================

Release 1.1 is commit 3d47359. It carries the clock tree with its gates at
the clock entry (runs/power_5.rst), the gate units' stage gates
(runs/power_6.rst) and the crossbar on the bank and lane clocks
(runs/power_7.rst), with the GDS written without time stamps and every
assertion waiting for the first falling edge of its reset. Everything below
ran in fresh clones of that commit with an empty build folder, one whole
sign-off at a time.

Runs
----

===================  ============  =======  ======================================
run                  verdict       minutes  note
===================  ============  =======  ======================================
``make signoff``     SIGNOFF PASS  31       sign-off 25, the rest synthesis to
                                            views, own checks and latency
release              SIGNOFF PASS  27       record 25 of 25 matched
``make drc-extra``   pass          43       extra rules, no marker counted
antenna, strict      pass          29       31 rules, no marker
===================  ============  =======  ======================================

The commands were::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  signoff run signoff/sundial_chip.toml -j 8 --release --out build/signoff/release
  make drc-extra
  make antenna-strict ANTENNA_THREADS=2

The first two ran in one clone, the last two in a second clone that built
the chip with ``make gds`` alone. The ``make signoff`` run is sign-off 9 in
runs/runs.csv. It wrote runs/signoff.csv anew, since the figures changed,
and the release run compared the recorded figures with that file.

::

  make signoff:
  SIGNOFF PASS sundial_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  0 of 8 netlist checks failed
  FIGURE latency_cycles 9

  release:
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS sundial_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable because a clone has no copy of the locked limits
and bench to compare with. CI's ``lock`` check compares them.

The drc check with the kit's extra rules passed on the release GDS in the
second clone. Its only markers are the 846 where a bond pad meets its I/O
cell, which the check notes and does not count, as in release 1.0::

  PASS  drc          3 of 3 items passed, 2605 s
          note: not counted: 846 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The stricter antenna deck found no marker on the same GDS::

  PASS strict antenna deck: no marker in 31 rules


Reproducible stream
-------------------

Before this release the final GDS had a different checksum in each clone of
one commit, while the DEF was the same. Two streams written a minute apart
from one layout by the old fill step differed only in the BGNLIB record and
the 481 BGNSTR records, which hold the time of writing. The stream steps now
write zeros there. Both clones of 3d47359 built the same files:

==========================  ================================================================
file                        SHA-256
==========================  ================================================================
synthesized netlist         dd68c87e...
final DEF                   3d8c506d...
final GDS, both clones      0098cdd7579d4492987d2389e9d31966c93d05f6c71697dc836f852290250ffc
==========================  ================================================================

``make gds-summary`` gives the checksum with the cell and layer counts.

Figures
-------

======  ================  ================  ================
mode    setup, slow       hold, fast        hold, slow
======  ================  ================  ================
func    +0.417 ns         +0.069 ns         +0.264 ns
shift   +1.856 ns         +0.069 ns         +0.264 ns
bist    +0.417 ns         +0.069 ns         +0.264 ns
======  ================  ================  ================

The worst setup path is ``status[3]``, and the worst hold ends are at the
fast corner in every mode.

=============================  ===========================================================
check                          figure
=============================  ===========================================================
bench                          2,000 events per 1,000 cycles, one bank 1,007, frame 1,040
coverage                       lines 99.65%, branches 98.72% (the same seven branches
                               unhit as in release 1.0, of fewer branches)
mutants                        96.7% (29 of 30), 100% in control logic (20 of 20)
clocks                         port skew 0.287 ns on ``clk`` (at most 0.5)
power                          83.36 mW at full load, typical corner
ir                             0.872% (10.5 mV)
goals                          die 9,703,225 um2, at most 9,710,000
drc, lvs                       no marker
own checks                     clock-gate share 97.4%, idle 6.3% and partial 46.8% of
                               full-load standard-cell power, no macro enabled in idle
                               or in the masked banks, chains 1,603 to 1,604, X check
                               clean, boundary scan and memory BIST on the final
                               netlist, 51.7% utilization entering placement, latency 9
                               cycles
=============================  ===========================================================

Partial load against release 1.0
--------------------------------

``make power-units`` on the hand-off SPEF at the typical corner, in the
bench's windows, standard cells in mW:

==========================  ======  ======  ======  ======  ======  ======
unit                        idle            partial         full
--------------------------  --------------  --------------  --------------
..                          1.0     1.1     1.0     1.1     1.0     1.1
==========================  ======  ======  ======  ======  ======  ======
receivers                   0.179   0.179   0.293   0.287   0.425   0.412
gate units                  0.004   0.016   0.849   0.774   1.442   1.395
crossbar                    0.068   0.000   0.227   0.198   0.453   0.451
banks 0 and 1               0.005   0.004   1.683   1.688   2.338   2.349
banks 2 and 3 (masked)      0.004   0.004   0.004   0.004   2.343   2.331
fitter                      0.009   0.009   3.144   3.022   7.449   7.280
register file               0.141   0.142   0.256   0.263   0.273   0.272
other units                 0.131   0.128   0.217   0.207   0.302   0.294
clock tree, free-running    1.548   0.979   1.548   0.979   1.548   0.979
clock tree, gated           0.022   0.013   3.581   2.728   7.319   5.817
hold and repair buffers     0.004   0.006   0.802   0.744   1.749   1.718
**total**                   2.114   1.479   12.604  10.894  25.641  23.298
idle or partial / full      8.2%    6.3%    49.2%   46.8%
==========================  ======  ======  ======  ======  ======  ======

=====================================  ==========  ==========  ==========
change                                 idle/full   partial     full load,
                                                   / full      mW
=====================================  ==========  ==========  ==========
release 1.0                            8.2%        49.2%       25.641
gates at the entry, 4x buffers         6.5%        48.4%       23.423
stage gates in the gate units          7.6%        48.1%       23.536
crossbar on the bank and lane clocks   6.3%        46.8%       23.298
=====================================  ==========  ==========  ==========

Deliverables
------------

Each was rebuilt in the first clone after the release run. The pad list
came out as committed. The power and IR reports changed with the layout and
are committed with this record.

::

  PASS pad list: 77 pads on the sides and in the order of the interface, written to doc/pads.rst
  PASS ir VDD: 0.872% (10.46 mV) at (1114.6, 2187.8) um, u_core.u_bank2.u_buf1.u_macro, at most 1.6%
  PASS ir VSS: 0.870% (10.44 mV) at (1473.4, 1920.6) um, clkbuf_2_1__f__00838_, at most 1.6%
  PASS power report idle/full: 6.3% of full-load standard-cell power (1.479 of 23.298 mW, at most 15%)
  PASS power report partial/full: 46.8% of full-load standard-cell power (10.894 of 23.298 mW, at most 50%)
  PASS views slow: 0 failures
  PASS views typ: 0 failures
  PASS views fast: 0 failures
  PASS boundary scan: IDCODE 15d47001, BYPASS under 12 opcodes, SAMPLE/PRELOAD and EXTEST over 41 cells
  PASS memory BIST: register 6000 (DONE, PASS, none of the 11 macros failing) within 8500 cycles
  FAIL memory BIST: 1 mismatches, failing bank 2 buffer 1   (the planted stuck bit, as it must)
  PASS gds summary: 481 cells, 57 layers, every layer named by the kit

The boundary-scan and BIST runs are ``make tap-runs`` on the final netlist
from doc/sundial_chip.bsdl. CI ran 7 of 7 steps with no failure in a clean
clone of commit 4df4839 with an empty home, in about 6 minutes.

Not checked here
----------------

The activity comes from zero-delay simulation of the final netlist, so
glitch power is left out. A host skew-table access during BIST is specified
but not run (review row R23).
