name,figure,value
sundial_chip,bench_events_per_kcycle,2000
sundial_chip,bench_frame_cycles,1040
sundial_chip,bench_full_load_end_ns,433589
sundial_chip,bench_full_load_start_ns,423189
sundial_chip,bench_idle_end_ns,35739
sundial_chip,bench_idle_start_ns,25359
sundial_chip,bench_onebank_events_per_kcycle,1007
sundial_chip,bench_partial_end_ns,433989
sundial_chip,bench_partial_start_ns,423609
sundial_chip,cell_area_um2,741935
sundial_chip,core_area_um2,5.70713e+06
sundial_chip,die_area_um2,9.70322e+06
sundial_chip,excepted_endpoints,976
sundial_chip,exceptions,16
sundial_chip,hold_slack_ns,0.07218
sundial_chip,max_delays_ns,10
sundial_chip,multicycles,3
sundial_chip,period_ns,10
sundial_chip,power_mw,83.5083
sundial_chip,setup_slack_ns,0.299243
sundial_chip,synth_cells,30744
sundial_chip,timed_endpoints,57848
sundial_chip,wire_length_um,2.85776e+06
sundial_chip_111,bench_events_per_kcycle,2000
sundial_chip_111,bench_frame_cycles,1042
sundial_chip_111,bench_full_load_end_ns,428480
sundial_chip_111,bench_full_load_start_ns,419102
sundial_chip_111,bench_idle_end_ns,32507
sundial_chip_111,bench_idle_start_ns,23165
sundial_chip_111,bench_onebank_events_per_kcycle,1007
sundial_chip_111,bench_partial_end_ns,428822
sundial_chip_111,bench_partial_start_ns,419480
sundial_chip_111,cell_area_um2,745472
sundial_chip_111,core_area_um2,5.70713e+06
sundial_chip_111,die_area_um2,9.70322e+06
sundial_chip_111,excepted_endpoints,1024
sundial_chip_111,exceptions,16
sundial_chip_111,hold_slack_ns,0.066614
sundial_chip_111,max_delays_ns,9
sundial_chip_111,multicycles,3
sundial_chip_111,period_ns,9
sundial_chip_111,power_mw,92.3645
sundial_chip_111,setup_slack_ns,0.277182
sundial_chip_111,synth_cells,30837
sundial_chip_111,timed_endpoints,57824
sundial_chip_111,wire_length_um,2.86707e+06
sundial_chip_512,bench_events_per_kcycle,2000
sundial_chip_512,bench_frame_cycles,2062
sundial_chip_512,bench_full_load_end_ns,772329
sundial_chip_512,bench_full_load_start_ns,751709
sundial_chip_512,bench_idle_end_ns,56219
sundial_chip_512,bench_idle_start_ns,35599
sundial_chip_512,bench_onebank_events_per_kcycle,1007
sundial_chip_512,bench_partial_end_ns,782949
sundial_chip_512,bench_partial_start_ns,762329
sundial_chip_512,cell_area_um2,965860
sundial_chip_512,core_area_um2,1.04696e+07
sundial_chip_512,die_area_um2,1.56974e+07
sundial_chip_512,excepted_endpoints,1138
sundial_chip_512,exceptions,16
sundial_chip_512,hold_slack_ns,0.059483
sundial_chip_512,max_delays_ns,10
sundial_chip_512,multicycles,3
sundial_chip_512,period_ns,10
sundial_chip_512,power_mw,59.4685
sundial_chip_512,setup_slack_ns,0.181559
sundial_chip_512,synth_cells,38256
sundial_chip_512,timed_endpoints,74614
sundial_chip_512,wire_length_um,4.15558e+06
sundial_chip_compact,bench_events_per_kcycle,2000
sundial_chip_compact,bench_frame_cycles,1040
sundial_chip_compact,bench_full_load_end_ns,433589
sundial_chip_compact,bench_full_load_start_ns,423189
sundial_chip_compact,bench_idle_end_ns,35739
sundial_chip_compact,bench_idle_start_ns,25359
sundial_chip_compact,bench_onebank_events_per_kcycle,1007
sundial_chip_compact,bench_partial_end_ns,433989
sundial_chip_compact,bench_partial_start_ns,423609
sundial_chip_compact,cell_area_um2,745016
sundial_chip_compact,core_area_um2,4.22845e+06
sundial_chip_compact,die_area_um2,7.74509e+06
sundial_chip_compact,excepted_endpoints,1056
sundial_chip_compact,exceptions,16
sundial_chip_compact,hold_slack_ns,0.067393
sundial_chip_compact,max_delays_ns,10
sundial_chip_compact,multicycles,3
sundial_chip_compact,period_ns,10
sundial_chip_compact,power_mw,83.3323
sundial_chip_compact,setup_slack_ns,0.179588
sundial_chip_compact,synth_cells,30744
sundial_chip_compact,timed_endpoints,57824
sundial_chip_compact,wire_length_um,3.1469e+06
