name,figure,value
moraine_tnl,bench_cycles,47031
moraine_tnl,bench_cycles_per_vertex,39
moraine_tnl,bench_cycles_per_vertex_shininess128,39
moraine_tnl,bench_window_end_ns,331750
moraine_tnl,bench_window_start_ns,197109
moraine_tnl,cell_area_um2,1.21169e+06
moraine_tnl,core_area_um2,3.63695e+06
moraine_tnl,die_area_um2,3.78262e+06
moraine_tnl,excepted_endpoints,612
moraine_tnl,exceptions,21
moraine_tnl,hold_slack_ns,0.021506
moraine_tnl,max_delays_ns,47.142
moraine_tnl,period_ns,7.142
moraine_tnl,power_mw,47.7265
moraine_tnl,setup_slack_ns,0.455196
moraine_tnl,synth_cells,58974
moraine_tnl,timed_endpoints,40226
moraine_tnl,wire_length_um,4.93301e+06
