name,figure,value
rs_decoder,bench_codeword_cycles,55
rs_decoder,bench_latency_cycles,100
rs_decoder,bench_workload_from_ns,1382.6
rs_decoder,bench_workload_to_ns,16203.3
rs_decoder,cell_area_um2,6835.5
rs_decoder,core_area_um2,13894.7
rs_decoder,die_area_um2,14536
rs_decoder,excepted_endpoints,0
rs_decoder,exceptions,6
rs_decoder,hold_slack_ns,0.009603
rs_decoder,period_ns,0.888889
rs_decoder,power_mw,42.7105
rs_decoder,setup_slack_ns,0.057591
rs_decoder,synth_cells,47290
rs_decoder,timed_endpoints,21858
rs_decoder,wire_length_um,288347
trig_slice,bench_codeword_cycles,55
trig_slice,bench_latency_cycles,100
trig_slice,bench_workload_from_ns,1382.6
trig_slice,bench_workload_to_ns,16203.3
trig_slice,cell_area_um2,3959.26
trig_slice,core_area_um2,26285.8
trig_slice,die_area_um2,27164.4
trig_slice,excepted_endpoints,8
trig_slice,exceptions,12
trig_slice,hold_slack_ns,0.007944
trig_slice,max_delays_ns,10.8889
trig_slice,period_ns,0.888889
trig_slice,power_mw,105.809
trig_slice,setup_slack_ns,0.06882
trig_slice,synth_cells,25417
trig_slice,timed_endpoints,38247
trig_slice,wire_length_um,173925
