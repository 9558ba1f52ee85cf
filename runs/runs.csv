run,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
place_1,placement,0.556,0,-0.668,0,,587670,52.0,runs/place_1.rst
place_2,placement,0.574,0,-0.671,0,,587260,52.0,runs/place_2.rst
synth_1,synthesis,-2.822,-97.311,,,,450944,,runs/synth_1.rst
equiv_1,equivalence,,,,,,,,runs/equiv_1.rst
constraints_1,early sign-off,,,,,,,,runs/constraints_1.rst
place_3,placement,-0.413,-0.785,-0.677,9,,569195,51.6,runs/place_3.rst
place_4,placement,1.272,0,-0.680,4,,566684,51.6,runs/place_3.rst
place_5,placement,-1.327,-24.682,-0.540,17,,570338,51.7,runs/place_3.rst
place_6,placement,1.527,0,-0.560,2,,579810,51.8,runs/place_3.rst
cts_1,clock tree,0.044,0,0.100,,,621599,52.6,runs/cts_1.rst
cts_2,clock tree,0.242,0,0.100,,,625739,52.7,runs/cts_1.rst
route_1,detailed route,0.343,0,-1.873,0,0,625788,52.7,runs/route_1.rst
route_2,detailed route,0.331,0,-0.153,0,0,630774,52.8,runs/route_1.rst
route_3,detailed route,0.001,0,0.015,0,0,752477,53.6,runs/route_1.rst
signoff_1,sign-off,0.058,0,0.041,0,8,754212,52.5,runs/signoff_1.rst
signoff_2,sign-off,0.090,0,0.057,0,0,757370,52.5,runs/signoff_2.rst
signoff_3,sign-off,0.298,0,0.137,0,6,836388,50.0,runs/signoff_2.rst
checks_2,own checks,,,,,,838619,52.4,runs/checks_2.rst
signoff_4,sign-off,0.268,0,0.149,0,0,838619,51.3,runs/signoff_4.rst
power_3,detailed route,0.111,0,0.100,0,0,754640,51.0,runs/power_3.rst
eco_1,ECO (test route with shift hold margin 0),0.298,0,0.084,0,0,,,runs/eco_1.rst
route_4,global route (repaired),0.463,0,0.100,0,0,754134,53.6,runs/growth_1.rst
route_5,global route,-1.225,,0.049,0,,742482,,runs/growth_1.rst
route_6,global route (repaired),0.544,0,0.098,0,0,743679,53.4,runs/growth_1.rst
route_7,global route (repaired),0.503,0,0.100,0,0,755405,53.6,runs/growth_1.rst
route_8,global route (repaired),0.317,0,0.101,0,0,747466,53.5,runs/growth_1.rst
signoff_5,sign-off,0.220,0,0.065,0,0,747411,52.4,runs/signoff_5.rst
signoff_6,sign-off,0.220,0,0.065,0,0,747411,52.4,runs/signoff_5.rst
checks_3,own checks,,,,,,747411,53.5,runs/signoff_5.rst
signoff_7,sign-off (clean clone),0.220,0,0.065,0,0,747411,52.4,runs/signoff_5.rst
power_4,power report,,,,,,,,runs/power_4.rst
ir_1,IR report,,,,,,,,runs/ir_1.rst
signoff_8,sign-off (clean clone of release 1.0),0.220,0,0.065,0,0,747411,52.4,runs/release_1.rst
release_1,release run,0.220,0,0.065,0,0,747411,52.4,runs/release_1.rst
drc_extra_1,drc with the extra rules,,,,,0,,,runs/release_1.rst
antenna_strict_1,stricter antenna deck,,,,,0,,,runs/release_1.rst
power_5,clock tree (gates at the entry),0.228,0,0.074,0,0,733495,53.3,runs/power_5.rst
power_6,stage gates in the gate units,0.399,0,0.067,0,0,732579,53.2,runs/power_6.rst
power_7,crossbar off the free-running clock,0.420,0,0.069,0,0,732433,53.2,runs/power_7.rst
signoff_9,sign-off (clean clone of release 1.1),0.417,0,0.069,0,0,733297,53.2,runs/release_2.rst
release_2,release run,0.417,0,0.069,0,0,733297,53.2,runs/release_2.rst
drc_extra_2,drc with the extra rules,,,,,0,,,runs/release_2.rst
antenna_strict_2,stricter antenna deck,,,,,0,,,runs/release_2.rst
revision1_1,sign-off of the revision 1 base (spares),0.316,0,0.074,0,0,741940,53.5,runs/revision1_1.rst
eco_2,revision 2: the metal fix on the base,0.316,0,0.074,0,0,741940,53.5,runs/eco_2.rst
signoff_10,sign-off (fresh clone of release 1.2),0.316,0,0.074,0,0,741940,53.5,runs/eco_2.rst
release_3,release run,0.316,0,0.074,0,0,741940,53.5,runs/eco_2.rst
grade111_1,sign-off of the 111 MHz grade (9.0 ns),0.274,0,0.067,0,0,745472,53.5,runs/grade111_1.rst
signoff_11,sign-off of the 111 MHz grade (fresh clone of 626350b),0.274,0,0.067,0,0,745472,53.5,runs/grade111_1.rst
release_4,release run of the 111 MHz grade,0.274,0,0.067,0,0,745472,53.5,runs/grade111_1.rst
compact_1,placement (compact arrangement),1.499,0,-0.350,104,,688030,71.3,runs/compact_1.rst
compact_2,placement (placed for routability),1.464,0,-0.373,805,,687736,71.3,runs/compact_1.rst
compact_3,tree (Metal3 at 0.3; status clock over budget),0.169,0,0.100,13,,743681,72.7,runs/compact_1.rst
compact_4,global route (setup under the route step's floor),-0.363,,0.055,0,,743273,72.7,runs/compact_1.rst
compact_5,ECO (tree margin 0.6 ns),0.093,0,0.060,0,0,752261,72.9,runs/compact_1.rst
compact_6,ECO (status registers at their pads),0.178,0,0.072,0,0,745016,72.7,runs/compact_1.rst
compact_7,sign-off of the compact part,0.181,0,0.067,0,0,745016,72.7,runs/compact_1.rst
signoff_12,sign-off of the 100 MHz part (fresh clone of 44205de),0.316,0,0.074,0,0,741940,53.5,runs/compact_1.rst
signoff_13,sign-off of the 111 MHz grade (fresh clone of 44205de),0.274,0,0.067,0,0,745472,53.5,runs/compact_1.rst
signoff_14,sign-off of the compact part (fresh clone of 21b8c70),0.181,0,0.067,0,0,745016,72.7,runs/compact_1.rst
release_5,release run of the compact part (fresh clone of 21b8c70),0.181,0,0.067,0,0,745016,72.7,runs/compact_1.rst
eco_3_100mhz,revision 3 metal fix and sign-off of the 100 MHz part (working tree),0.315,0,0.072,0,0,741935,53.5,runs/eco_3.rst
eco_3_grade111,revision 3 metal fix and sign-off of the 111 MHz grade (working tree),0.274,0,0.067,0,0,745472,53.5,runs/eco_3.rst
eco_3_compact,revision 3 metal fix and sign-off of the compact part (working tree),0.181,0,0.067,0,0,745016,72.7,runs/eco_3.rst
signoff_15,sign-off of the 100 MHz part revision 3 (fresh clone of 04376e6),0.315,0,0.072,0,0,741935,53.5,runs/eco_3.rst
signoff_16,sign-off of the 111 MHz grade revision 3 (fresh clone of 04376e6),0.274,0,0.067,0,0,745472,53.5,runs/eco_3.rst
signoff_17,sign-off of the compact part revision 3 (fresh clone of 04376e6),0.181,0,0.067,0,0,745016,72.7,runs/eco_3.rst
release_6,release run of the 100 MHz part revision 3 (fresh clone of 04376e6),0.315,0,0.072,0,0,741935,53.5,runs/eco_3.rst
release_7,release run of the 111 MHz grade revision 3 (fresh clone of 04376e6),0.274,0,0.067,0,0,745472,53.5,runs/eco_3.rst
release_8,release run of the compact part revision 3 (fresh clone of 04376e6),0.181,0,0.067,0,0,745016,72.7,runs/eco_3.rst
part512_1,sign-off of the first GDS (port skew 1.258 ns),0.475,0,0.069,4,0,989467,52.0,runs/part512_1.rst
part512_2,sign-off slack clocks electrical (tree skew bound 1.0 ns),0.275,0,0.062,8,0,966678,52.4,runs/part512_1.rst
part512_3,whole sign-off of run 2 with --record: SIGNOFF PASS,0.275,0,0.062,8,0,966678,51.8,runs/part512_1.rst
eco4_100mhz,whole sign-off of the 100 MHz part revision 4 with --record: SIGNOFF PASS,0.299,0,0.072,0,0,741935,52.3,runs/eco_4.rst
eco4_grade111,whole sign-off of the 111 MHz grade revision 4 with --record: SIGNOFF PASS,0.277,0,0.067,0,0,745472,52.3,runs/eco_4.rst
eco4_compact,whole sign-off of the compact part revision 4 with --record: SIGNOFF PASS,0.180,0,0.067,0,0,745016,70.6,runs/eco_4.rst
part512_4,whole sign-off of the layout of the revision 4 RTL with --record: SIGNOFF PASS,0.247,0,0.070,9,0,962438,51.8,runs/part512_2.rst
eco5_100mhz,whole sign-off of the 100 MHz part revision 5 with --record: SIGNOFF PASS,0.299,0,0.072,0,0,741935,52.3,runs/eco_5.rst
eco5_grade111,whole sign-off of the 111 MHz grade revision 5 with --record: SIGNOFF PASS,0.277,0,0.067,0,0,745472,52.3,runs/eco_5.rst
eco5_compact,whole sign-off of the compact part revision 5 with --record: SIGNOFF PASS,0.180,0,0.067,0,0,745016,70.6,runs/eco_5.rst
part512_5,whole sign-off of the layout of the revision 5 RTL: SIGNOFF FAIL on clocks (port skew 0.605 ns) and record,0.306,0,0.065,1,0,966865,51.8,runs/part512_3.rst
part512_6,whole sign-off of the second layout of the revision 5 RTL (root gates 1000 um in) with --record: SIGNOFF PASS,0.182,0,0.059,1,0,965860,51.8,runs/part512_3.rst
eco6_compact,whole sign-off of the compact part revision 6 (top-metal ring fix) with --record: SIGNOFF PASS,0.180,0,0.067,0,0,745016,70.6,runs/eco_6.rst
eco6_100mhz,whole sign-off of the 100 MHz part revision 6 (top-metal ring fix) with --record: SIGNOFF PASS,0.299,0,0.072,0,0,741935,52.3,runs/eco_6.rst
eco6_grade111,whole sign-off of the 111 MHz grade revision 6 (top-metal ring fix) with --record: SIGNOFF PASS,0.277,0,0.067,0,0,745472,52.3,runs/eco_6.rst
part512_7,whole sign-off of the 512-column layout with the top-metal ring fix with --record: SIGNOFF PASS,0.182,0,0.059,1,0,965860,51.8,runs/eco_6.rst
release_9,release run of the 100 MHz part revision 6 (fresh clone of a555a13): SIGNOFF PASS,0.299,0,0.072,0,0,741935,52.3,runs/eco_6.rst
release_10,release run of the 111 MHz grade revision 6 (fresh clone of a9afb90): SIGNOFF PASS,0.277,0,0.067,0,0,745472,52.3,runs/eco_6.rst
release_11,release run of the compact part revision 6 (fresh clone of de15ec2): SIGNOFF PASS,0.180,0,0.067,0,0,745016,70.6,runs/eco_6.rst
