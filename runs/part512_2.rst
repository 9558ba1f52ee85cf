512-column part 2: a new layout from the revision 4 RTL
=======================================================

Revision 4's two mends of the BIST (a frame swap waits while a BIST starts
or runs, and ``DONE`` rises one ``clk`` cycle after ``BUSY`` falls and the
verdict loads; runs/eco_4.rst) are in rtl/ for both column counts from
27d7432. The 512-column part has no released layout to fix in metal, so it
was laid out anew from that RTL with the scripts and settings of its second
run (runs/part512_1.rst): ``make PART=512 gds``, then ``make PART=512
signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the working tree at
351b2df, alone on the machine but for three layout rebuilds of the released
parts in fresh clones from 08:36 (07:58 to 08:47).

.. code-block:: text

   SIGNOFF PASS sundial_chip_512: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   0 of 8 netlist checks failed
   FIGURE latency_cycles 9

==========================================  ==========================  ==========================  ======================
figure                                      run 2 (11fdf29's RTL)       this run (27d7432's RTL)    goal
==========================================  ==========================  ==========================  ======================
cells after synthesis                       38,498                      38,426
setup, slow, func and bist; shift           +0.275 ns; +1.393 ns        +0.247 ns; +1.862 ns        met
hold, fast, every mode (slow corner)        +0.065 ns (+0.062 ns)       +0.070 ns (+0.121 ns)       met
port skew at ``clk``, slow                  0.476 ns                    0.487 ns                    at most 0.5 ns
global route overflow                       8 tracks on 7 edges         9 tracks on 7 edges, none   none short
                                                                        short of tracks
full-load power, typical                    59.80 mW                    59.87 mW                    reported
idle / full, partial / full (cells)         6.3%, 46.2%                 6.1%, 46.2%                 at most 15%, 50%
flops behind a clock gate                   97.9% of 8,407              97.9% of 8,408              at least 90%
IR drop VDD, VSS                            0.697%, 0.671%              0.697%, 0.692%              at most 1.6%
coverage lines, branches                    99.66%, 98.93%              99.66%, 99.11%              at least 90%
mutants all, control                        29 of 30, 19 of 20          28 of 30, 19 of 20          26 of 30, 14 of 20
latency on bank 7; events per kcycle;       9; 2,000, 1,007; 2,062      9; 2,000, 1,007; 2,062      9; 2,000, 1,000;
frame                                                                                               at most 4,200
spares, largest and 95th percentile         778.5 um, 292.8 um          891.8 um, 300.1 um          1,000 um, 350 um
==========================================  ==========================  ==========================  ======================

The one more flop is the BIST controller's ``ending``. The surviving
mutants are 31 (bank 6's ``lost`` never reset) and 106 (bank 7's clear
target), both argued equivalent at the pins as before (doc/verification.rst,
The 512-column part), and mutant 17 (the tracker's clock-gate test enable
held at 1), whose proof ran out of time beside the three layout rebuilds as
it does on the 256-column draw when the machine is loaded.

Worst path of each class, slow corner, extracted (``make PART=512
final-report``): status outputs +0.246 ns (``status_q[0]`` to
``status[0]``), the worst path of the layout; clock-gate enables +0.360 ns;
the 512x16 skew-table read +0.352 ns; ``response_data`` +0.578 ns; the bank
loop +1.637 ns; the crossbar to bank 7 +5.072 ns; the event inputs
+2.052 ns, with +1.142 ns of hold at the fast corner.

The status registers sit 13 ps inside the port window (24 ps in run 2),
because the tree's mean arrival rose with the new layout. The next layout
of the part should bring the far banks in sooner, as run 2 already noted.

Own checks on this run's netlist: clock gates, X check (0 of 1,539 control
pins unknown), scan, boundary scan (43 cells, IDCODE ``15d48001``), BIST
(``600000``, none of 20 macros failing), power ratios, macro enables (none
in idle or in banks 4 to 7 masked) and utilization pass. ``make PART=512
result-probe`` on rtl/: 38 DONE rises, none beside another change.
doc/part512/layout.png, layout_placed.png, congestion.png and ir_report.rst
are written from this run.
