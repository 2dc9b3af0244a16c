name,figure,value
moraine_tnl,bench_cycles,47656
moraine_tnl,bench_cycles_per_vertex,40
moraine_tnl,bench_cycles_per_vertex_shininess128,40
moraine_tnl,bench_window_end_ns,336228
moraine_tnl,bench_window_start_ns,199823
moraine_tnl,cell_area_um2,965749
moraine_tnl,core_area_um2,3.17576e+06
moraine_tnl,die_area_um2,3.31229e+06
moraine_tnl,excepted_endpoints,612
moraine_tnl,exceptions,21
moraine_tnl,hold_slack_ns,0.070981
moraine_tnl,max_delays_ns,47.142
moraine_tnl,period_ns,7.142
moraine_tnl,power_mw,30.8108
moraine_tnl,setup_slack_ns,1.08373
moraine_tnl,synth_cells,48307
moraine_tnl,timed_endpoints,31061
moraine_tnl,wire_length_um,4.25459e+06
moraine_tnl-160mhz,bench_cycles,47670
moraine_tnl-160mhz,bench_cycles_per_vertex,40
moraine_tnl-160mhz,bench_cycles_per_vertex_shininess128,40
moraine_tnl-160mhz,bench_window_end_ns,294328
moraine_tnl-160mhz,bench_window_start_ns,174960
moraine_tnl-160mhz,cell_area_um2,965749
moraine_tnl-160mhz,core_area_um2,3.17576e+06
moraine_tnl-160mhz,die_area_um2,3.31229e+06
moraine_tnl-160mhz,excepted_endpoints,612
moraine_tnl-160mhz,exceptions,21
moraine_tnl-160mhz,hold_slack_ns,0.070981
moraine_tnl-160mhz,max_delays_ns,46.25
moraine_tnl-160mhz,period_ns,6.25
moraine_tnl-160mhz,power_mw,35.0784
moraine_tnl-160mhz,setup_slack_ns,0.191734
moraine_tnl-160mhz,synth_cells,48307
moraine_tnl-160mhz,timed_endpoints,31061
moraine_tnl-160mhz,wire_length_um,4.25459e+06
moraine_tnl-eco,bench_cycles,47027
moraine_tnl-eco,bench_cycles_per_vertex,39
moraine_tnl-eco,bench_cycles_per_vertex_shininess128,39
moraine_tnl-eco,bench_window_end_ns,331743
moraine_tnl-eco,bench_window_start_ns,197102
moraine_tnl-eco,cell_area_um2,951538
moraine_tnl-eco,core_area_um2,3.17576e+06
moraine_tnl-eco,die_area_um2,3.31229e+06
moraine_tnl-eco,excepted_endpoints,612
moraine_tnl-eco,exceptions,21
moraine_tnl-eco,hold_slack_ns,0.085818
moraine_tnl-eco,max_delays_ns,47.142
moraine_tnl-eco,period_ns,7.142
moraine_tnl-eco,power_mw,30.1042
moraine_tnl-eco,setup_slack_ns,0.482955
moraine_tnl-eco,synth_cells,47280
moraine_tnl-eco,timed_endpoints,30575
moraine_tnl-eco,wire_length_um,3.9941e+06
