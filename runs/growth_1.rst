Growth 1: where the layout's cell area comes from
=================================================

Sign-off 4 ran on a layout whose cells had grown by 29% from the scan
netlist that entered placement (649,918 um2) to the routed chip (838,619
um2). The core had been sized for that routed area, so the netlist started
at 49% and the die was 3,176 um. We now size the core for the netlist that
enters placement at 52% (die 3,115 um, under the specification's die-area
goal), and took the growth apart so that what is left is what the chip
needs.

Each layout step now logs its cell area after every repair (``AREA`` lines
from ``note_area`` in flow/setup.tcl), and ``scripts/area_growth.py`` turns
the logs and the routed DEF into the tables below.

The blanket shift-mode hold margin
----------------------------------

The routed layout of sign-off 4, broken down by kind:

================================  ======  ========  =====
kind                              cells   um2       share
================================  ======  ========  =====
hold buffers                      7,559   100,226   12.0%
clock buffers                     1,885   46,792    5.6%
repair buffers                    5,524   39,006    4.7%
tie cells                         1,749   12,694    1.5%
antenna diodes                    7       38        0.0%
================================  ======  ========  =====

6,379 of those hold buffers came from one line, the 0.25 ns hold margin of
the shift-mode repair on the global routes, which the route log shows as::

    [INFO RSZ-0046] Found 8952 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6379 hold buffers.

That margin was there because the chain heads behind the scan inputs had
read up to 0.2 ns less hold on extracted wires than on the global routes.
We timed the sign-off 4 layout in shift mode at the fast corner twice, once
on fresh global routes and once extracted, and compared every endpoint.
Extraction took a median of 0.03 ns from the scan links (SCD), 0.07 ns from
the capture paths (D) and 0.12 ns from the SRAM inputs, with 1% of the scan
links losing more than 0.18 ns and the worst 0.26 ns. So the loss is broad
but small, and a 0.25 ns margin on all 6,413 links paid for the worst few.

Fixes at the cause:

* The wire estimates now come from the kit's extraction rules
  (``set_extraction_rules_file`` in flow/setup.tcl), so placement, the tree
  and the repairs on global routes see the wires as extraction will.
* The shift-mode hold repair at routing keeps the same 0.1 ns margin as the
  functional one.
* What still misses on extracted wires is left to the ECO step
  (runs/eco_1.rst), which repairs hold to 0.05 ns in every mode at once.

Chains ordered by clock-gate group, with lock-up elements where a chain
hops between gated branches, were not tried. With the blanket margin gone,
the shift-mode repairs add 178 hold buffers in all, so there was little left
for them to win.

Runs
----

All on the new floorplan, from ``make route`` at commit 2183d31 or its
working copy. Thread counts: route_4 ran every step with 8 threads, route_6
and route_7 with 4, route_8 with 4 up to the clock tree and 8 for routing.

=======  ===============================================  ========  ========  ============
run      change                                           GR setup  repaired  routed cells
=======  ===============================================  ========  ========  ============
route_4  hold margin 0.1 ns, layer-value estimates        +0.463    +0.463    754,134 um2
route_5  as route_8, and no buffers kept from the         -1.225    stopped   --
         timing-driven passes of global placement
route_6  as route_4, estimates from extraction rules      -0.266    +0.544    743,679 um2
route_7  as route_4, no buffers kept from global          +0.392    +0.503    755,405 um2
         placement
route_8  as route_6 (commit 2183d31)                      +0.122    +0.317    747,466 um2
=======  ===============================================  ========  ========  ============

Global placement's timing-driven passes buffer the netlist while the cells
are only half spread, and keep 4,060 buffers (25,800 um2). Keeping none of
them (route_7) brought the same area back in the repair after placement and
left 1.5 times the first-route overflow, and together with the extraction
rules (route_5) the global routes detoured enough to miss setup by 1.2 ns.
So the placer keeps its buffers.

The growth of route_8
---------------------

===================================================  ======  =======  ===========
cause                                                cells   um2      of the start
===================================================  ======  =======  ===========
global placement: timing-driven buffering            4,060   25,828   4.0%
placement: slew, capacitance and fanout repair       1,583   12,015   1.9%
clock tree: buffers                                  1,715   42,925   6.6%
clock tree step: hold repair (func, fast)            754     10,627   1.6%
clock tree step: hold repair (shift, fast)           164     2,567    0.4%
clock tree step: setup and electrical repair         -57     -745     -0.1%
global route: setup and electrical repair            491     4,268    0.7%
global route: hold repair (func, fast)               66      561      0.1%
global route: hold repair (shift, fast)              14      174      0.0%
antenna diodes, legalization, status clock buffer    16      175      0.0%
netlist entering placement                           28,776  649,073
routed                                               37,618  747,466  +15.2%
===================================================  ======  =======  ===========

By kind, the routed chip holds 1,002 hold buffers (13,686 um2, 1.8%), 1,710
clock buffers (42,729 um2), 5,492 repair buffers (37,834 um2), 1,749 tie
cells (12,694 um2) and 7 antenna diodes. The tie cells come from the flops
without a reset, since every flop of the kit has a reset pin. The kit has
no separate tap cells. The ECO step found nothing to repair on this layout,
so the routed and final layouts are the same.

The clock tree is now the largest share. It is built from 8x and 16x
buffers alone, because smaller ones made the tree deeper and the status
outputs need its insertion delay short (doc/plan.rst).
