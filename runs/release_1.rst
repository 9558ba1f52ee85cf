Release 1: sign-off and release of version 1.0
==============================================

Release 1.0 is commit d46b8a0. It carries the layout of sign-off 6 and 7
(runs/signoff_5.rst) with the hand-off deliverables and the assertion guards
of the whole-chip random start, which left the synthesized netlist as it was.
Everything below ran in a fresh clone of that commit with an empty build
folder, one whole sign-off at a time.

Runs
----

===================  ============  =======  ======================================
run                  verdict       minutes  note
===================  ============  =======  ======================================
``make signoff``     SIGNOFF PASS  31       sign-off 24, the rest synthesis to
                                            views, own checks and latency
release              SIGNOFF PASS  24       record 25 of 25 matched
``make drc-extra``   pass          45       863 rules, no marker counted
antenna, strict      pass          28       31 rules, no marker
===================  ============  =======  ======================================

The commands were::

  make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record
  signoff run signoff/sundial_chip.toml -j 8 --release --out build/signoff/release
  make drc-extra
  make antenna-strict

The last two ran beside the first two, so each sign-off took 24 minutes,
against 14 to 16 alone.

The ``make signoff`` run is sign-off 8 in runs/runs.csv. It wrote runs/signoff.csv again, and it came out byte for byte
as committed, so the release's record check compared the same 25 figures.
The synthesized netlist (e5701e1e) and the final DEF (71011c51) have the
same checksums as in a clone of commit 3e3679d, which ran both sign-offs
earlier with the same verdicts, so the assertion guards of d46b8a0 left the
layout alone.

::

  make signoff:
  SIGNOFF PASS sundial_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  0 of 8 netlist checks failed

  release:
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS sundial_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable because a clone has no copy of the locked limits
to compare with, and signoff/sundial_chip.limits.toml is compared by the
``lock`` check of CI instead.

Figures
-------

======  ================  ================  ================
mode    setup, slow       hold, fast        hold, slow
======  ================  ================  ================
func    +0.220 ns         +0.065 ns         +0.254 ns
shift   +1.858 ns         +0.065 ns         +0.254 ns
bist    +0.220 ns         +0.065 ns         +0.254 ns
======  ================  ================  ================

=============================  ===========================================================
check                          figure
=============================  ===========================================================
bench                          2,000 events per 1,000 cycles, one bank 1,007, frame 1,040
coverage                       lines 99.65%, branches 98.74%
mutants                        96.7% (29 of 30), 100% in control logic (20 of 20)
clocks                         port skew 0.24 ns on ``clk`` (at most 0.5), 6,577 clock pins
power                          85.61 mW at full load, typical corner
ir                             0.896% on VDD, 0.902% on VSS (10.8 mV)
goals                          die 9,703,225 um2, at most 9,710,000
drc, lvs                       no marker, 27 of 27 LVS items
own checks                     clock-gate share 97.2%, idle 8.2% and partial 49.2% of
                               full-load standard-cell power, chains 1,603 to 1,604,
                               51.7% utilization entering placement, latency 9 cycles
=============================  ===========================================================

Deliverables
------------

Each was made in the same clone after ``make signoff`` and came out as
committed, so ``git status`` stayed clean.

============================  ===========================================================
command                       result
============================  ===========================================================
``make pad-list``             77 pads on the sides and in the order of the interface
``make ir-report``            0.896% VDD at bank 2 buffer 1, 0.902% VSS, 67.96 mA a rail
``make power-report``         idle 8.2%, partial 49.2% (doc/power_report.rst)
``make check-views``          100 port slacks at each corner within tolerance, LEF pins on
                              their bond pads
``make tap-runs``             boundary scan and BIST pass, the stuck bit is found in bank
                              2 buffer 1, the BSDL with two cells swapped fails
``make gds-summary``          481 cells and 57 layers, every layer named by the kit
============================  ===========================================================

The GDS is sealed and filled. Its main layers, as ``make gds-summary``
counts them (shapes in the cell definitions)::

  top cell sundial_chip, 3115.000 x 3115.000 um, database unit 0.001 um
  cells 481, instances in the top cell 725046
   10/0    Metal2.drawing                  203,144      200,150
   30/0    Metal3.drawing                  108,805      106,525
   50/0    Metal4.drawing                   28,131       27,845
   67/0    Metal5.drawing                   26,548       26,407
  126/0    TopMetal1.drawing                   214           68
  134/0    TopMetal2.drawing                   292          173
  PASS gds summary: 481 cells, 57 layers, every layer named by the kit

The GDS checksum differs from one clone to the next while the DEF does not.
We did not look into where the stream differs.

Extra rules
-----------

The release leaves out the kit's extra DRC rules for a design of over
10,000 cells, and its own drc check ran 591 rules. ``make drc-extra`` runs the
same check with ``decks.extra_rules = true`` from a copy of the
configuration. It ran 863 rules on the release GDS, and the only markers
were the 846 where a bond pad meets its I/O cell, which the check notes and
does not count::

  PASS  drc          3 of 3 items passed, 2710 s
          note: not counted: 846 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The stricter antenna deck counts a diode only on the net that it is drawn
on and gives no credit to a driver that only a higher metal reaches. It
found no marker in its 31 rules::

  PASS strict antenna deck: no marker in 31 rules

Both also ran on the GDS of an earlier clone (commit 3e3679d, the same
DEF), with the same result.

Not run
-------

Neither run was part of the release's sign-off, so they count only as these
records. No power-up sequence between VDD and IOVDD was analysed, and power
and IR were run at the typical corner only, as the sign-off runs them.
