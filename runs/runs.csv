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
