name,figure,value
fonyod_mep,bench_cycles_per_gate,390
fonyod_mep,bench_max_latency_cycles,635
fonyod_mep,cell_area_um2,1.40203e+06
fonyod_mep,core_area_um2,2.86752e+06
fonyod_mep,die_area_um2,3.0779e+06
fonyod_mep,excepted_endpoints,4162
fonyod_mep,exceptions,14
fonyod_mep,hold_slack_ns,0.050415
fonyod_mep,max_delays_ns,67.5
fonyod_mep,period_ns,7.5
fonyod_mep,power_mw,48.809
fonyod_mep,setup_slack_ns,0.136756
fonyod_mep,synth_cells,76287
fonyod_mep,timed_endpoints,53690
fonyod_mep,wire_length_um,4.5561e+06
fonyod_mep_narrow,bench_cycles_per_gate,390
fonyod_mep_narrow,bench_max_latency_cycles,635
fonyod_mep_narrow,cell_area_um2,1.41173e+06
fonyod_mep_narrow,core_area_um2,2.60645e+06
fonyod_mep_narrow,die_area_um2,2.80615e+06
fonyod_mep_narrow,excepted_endpoints,4162
fonyod_mep_narrow,exceptions,14
fonyod_mep_narrow,hold_slack_ns,0.052482
fonyod_mep_narrow,max_delays_ns,67.5
fonyod_mep_narrow,period_ns,7.5
fonyod_mep_narrow,power_mw,48.7697
fonyod_mep_narrow,setup_slack_ns,0.043309
fonyod_mep_narrow,synth_cells,76287
fonyod_mep_narrow,timed_endpoints,53690
fonyod_mep_narrow,wire_length_um,5.18072e+06
