name,figure,value
fonyod_mep,bench_cycles_per_gate,390
fonyod_mep,bench_max_latency_cycles,635
fonyod_mep,cell_area_um2,1.40659e+06
fonyod_mep,core_area_um2,2.86752e+06
fonyod_mep,die_area_um2,3.0779e+06
fonyod_mep,excepted_endpoints,4162
fonyod_mep,exceptions,14
fonyod_mep,hold_slack_ns,0.058777
fonyod_mep,max_delays_ns,67.5
fonyod_mep,period_ns,7.5
fonyod_mep,power_mw,48.9778
fonyod_mep,setup_slack_ns,0.121167
fonyod_mep,synth_cells,76287
fonyod_mep,timed_endpoints,53690
fonyod_mep,wire_length_um,4.55553e+06
fonyod_mep_narrow,bench_cycles_per_gate,390
fonyod_mep_narrow,bench_max_latency_cycles,635
fonyod_mep_narrow,cell_area_um2,1.41549e+06
fonyod_mep_narrow,core_area_um2,2.60645e+06
fonyod_mep_narrow,die_area_um2,2.80615e+06
fonyod_mep_narrow,excepted_endpoints,4162
fonyod_mep_narrow,exceptions,14
fonyod_mep_narrow,hold_slack_ns,0.050636
fonyod_mep_narrow,max_delays_ns,67.5
fonyod_mep_narrow,period_ns,7.5
fonyod_mep_narrow,power_mw,49.6096
fonyod_mep_narrow,setup_slack_ns,0.071738
fonyod_mep_narrow,synth_cells,76287
fonyod_mep_narrow,timed_endpoints,53690
fonyod_mep_narrow,wire_length_um,5.18199e+06
