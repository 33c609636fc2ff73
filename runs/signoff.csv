name,figure,value
fonyod_mep,bench_cycles_per_gate,389
fonyod_mep,bench_max_latency_cycles,634
fonyod_mep,cell_area_um2,1.4505e+06
fonyod_mep,core_area_um2,2.86752e+06
fonyod_mep,die_area_um2,3.0779e+06
fonyod_mep,excepted_endpoints,3886
fonyod_mep,exceptions,14
fonyod_mep,hold_slack_ns,0.049413
fonyod_mep,max_delays_ns,67.5
fonyod_mep,period_ns,7.5
fonyod_mep,power_mw,65.8063
fonyod_mep,setup_slack_ns,-0.27596
fonyod_mep,synth_cells,75269
fonyod_mep,timed_endpoints,52906
fonyod_mep,wire_length_um,4.75426e+06
