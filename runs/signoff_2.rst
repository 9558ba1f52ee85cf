Sign-off 2 and 3: supply pins, fill, shift mode and the frozen RTL
==================================================================

Both runs were whole ``signoff run signoff/sundial_chip.toml -j 8 --record``
runs on the layout that ``make gds`` built. Run 2 took the layout of commit
1adcbbc, before the RTL changes for power, and run 3 that of commit b7bc39d,
the frozen RTL on a die of 3,206 um. Each took 17 minutes.

What changed since sign-off 1
-----------------------------

* Each supply port has a pin on every one of its bond pads, so the grid is
  fed from all five VDD and five VSS pads (flow/pads.tcl).
* Metal2 and Metal5 fill are denser (flow/fill.py).
* The clock tree and routing steps keep the four scan tail buffers.
* The event-pin boundary cells sample their pins ANDed with the inverse of
  ``test_mode`` (review row R16). A false path from the event pins to
  ``tck``, tried first in run 2, removed the crossing's bound and failed
  ``constrained``. Gating the Capture-DR enable, tried next, left the path in
  the netlist, because synthesis used the cell's hold condition to route the
  pin around the enable.
* Clock gating for partial load (runs/power_2.rst).
* The status registers get a clock buffer of their own, three buffers above
  their leaves, and the shift-mode hold margin at routing is 0.25 ns.
* The core is sized for the routed cell area (flow/floorplan.tcl).

Results
-------

==============================  =====================  =====================
check                           run 2 (1adcbbc)        run 3 (b7bc39d)
==============================  =====================  =====================
cells after synthesis           28,570                 28,883
die                             3,115 um               3,206 um
setup, slow corner              +0.090 ns              +0.298 ns
hold, worst mode and corner     +0.057 ns (shift)      +0.137 ns
IR drop, worst rail             0.95%                  0.97%
drc                             clean                  M1Fil.h, M3Fil.h,
                                                       M4Fil.h in 6 windows
constrained                     fail (cut path)        pass
electrical                      open (pad load)        open (pad load)
mutants                         96.7%, 100% control    96.7%, 100% control
full-load power                 92.1 mW                86.5 mW
verdict                         FAIL                   FAIL
==============================  =====================  =====================

The density misses of run 3 lie in 800 um windows over the bank array,
which moved against the macros when the die grew. The macros keep fill off
Metal1 to Metal4, so the windows depend on the channels, the spine and the
rows of fillers. Metal1 to Metal4 got denser fill, with 1.7 um strips on
Metal1 between the rails of filler rows (flow/fill.py).

In run 3 the routed cell area (836,388 um2 by the floorplan check's count)
was 1.29 times the scan netlist's (649,918 um2), and the routed chip used
51.1% of the core less the keep-out. The placed chip used 48.6%, which the
floorplan check of CI, with its band of 52 +- 3%, failed. The floorplan now
sizes the core for 1.25 times the scan netlist (sign-off 4).

Not used
--------

A timing ECO on the routed database with the router's own repair on
extracted wires was tried for the last hold misses at the scan chain heads.
Its shift round traded 0.4 ns of hold for 1.5 ns of setup and its func round
stopped with an internal error, so the margins were set in the clock tree and
routing steps instead.
