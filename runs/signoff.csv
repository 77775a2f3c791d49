name,figure,value
oboe_vtx,bench_shift_end_ns,645833
oboe_vtx,bench_shift_power_from_ns,61535
oboe_vtx,bench_shift_power_to_ns,71775
oboe_vtx,bench_shift_start_ns,543758
oboe_vtx,bench_symbols_per_second,4000
oboe_vtx,cell_area_um2,1.59214e+06
oboe_vtx,core_area_um2,1.138e+07
oboe_vtx,die_area_um2,1.66889e+07
oboe_vtx,excepted_endpoints,7528
oboe_vtx,exceptions,19
oboe_vtx,hold_slack_ns,0.05862
oboe_vtx,max_delays_ns,11.322
oboe_vtx,multicycles,3
oboe_vtx,period_ns,11.322
oboe_vtx,power_mw,80.9051
oboe_vtx,setup_slack_ns,0.277016
oboe_vtx,synth_cells,140583
oboe_vtx,timed_endpoints,71450
oboe_vtx,wire_length_um,5.21935e+06
