name,figure,value
nolina_rde,bench_busy_end_ns,9482.5
nolina_rde,bench_busy_start_ns,1692.5
nolina_rde,bench_elements_per_cycle,64
nolina_rde,bench_idle_end_ns,12717.5
nolina_rde,bench_idle_start_ns,9717.5
nolina_rde,bench_latency_cycles,12
nolina_rde,cell_area_um2,9674.69
nolina_rde,core_area_um2,79315.5
nolina_rde,die_area_um2,80572.4
nolina_rde,excepted_endpoints,336
nolina_rde,exceptions,14
nolina_rde,hold_slack_ns,0.005515
nolina_rde,max_delays_ns,1
nolina_rde,period_ns,1
nolina_rde,power_mw,178.961
nolina_rde,setup_slack_ns,0.070508
nolina_rde,synth_cells,46557
nolina_rde,timed_endpoints,59180
nolina_rde,wire_length_um,912370
nolina_rde_final,bench_busy_end_ns,9482.5
nolina_rde_final,bench_busy_start_ns,1692.5
nolina_rde_final,bench_elements_per_cycle,64
nolina_rde_final,bench_idle_end_ns,12717.5
nolina_rde_final,bench_idle_start_ns,9717.5
nolina_rde_final,bench_latency_cycles,12
nolina_rde_final,cell_area_um2,9674.69
nolina_rde_final,core_area_um2,79315.5
nolina_rde_final,die_area_um2,80572.4
nolina_rde_final,excepted_endpoints,340
nolina_rde_final,exceptions,14
nolina_rde_final,hold_slack_ns,0.005515
nolina_rde_final,max_delays_ns,1
nolina_rde_final,period_ns,1
nolina_rde_final,power_mw,169.883
nolina_rde_final,setup_slack_ns,0.064637
nolina_rde_final,synth_cells,46751
nolina_rde_final,timed_endpoints,59382
nolina_rde_final,wire_length_um,912565
nolina_rde_metal,bench_busy_end_ns,9482.5
nolina_rde_metal,bench_busy_start_ns,1692.5
nolina_rde_metal,bench_elements_per_cycle,64
nolina_rde_metal,bench_idle_end_ns,12717.5
nolina_rde_metal,bench_idle_start_ns,9717.5
nolina_rde_metal,bench_latency_cycles,12
nolina_rde_metal,cell_area_um2,9674.69
nolina_rde_metal,core_area_um2,79315.5
nolina_rde_metal,die_area_um2,80572.4
nolina_rde_metal,excepted_endpoints,340
nolina_rde_metal,exceptions,14
nolina_rde_metal,hold_slack_ns,0.005515
nolina_rde_metal,max_delays_ns,1
nolina_rde_metal,period_ns,1
nolina_rde_metal,power_mw,178.961
nolina_rde_metal,setup_slack_ns,0.070508
nolina_rde_metal,synth_cells,46751
nolina_rde_metal,timed_endpoints,59182
nolina_rde_metal,wire_length_um,912565
rde_slice,bench_busy_end_ns,9482.5
rde_slice,bench_busy_start_ns,1692.5
rde_slice,bench_elements_per_cycle,64
rde_slice,bench_idle_end_ns,12717.5
rde_slice,bench_idle_start_ns,9717.5
rde_slice,bench_latency_cycles,12
rde_slice,cell_area_um2,4138.4
rde_slice,core_area_um2,11451.2
rde_slice,die_area_um2,11918.7
rde_slice,excepted_endpoints,0
rde_slice,exceptions,2
rde_slice,hold_slack_ns,0.004027
rde_slice,period_ns,1
rde_slice,power_mw,36.7768
rde_slice,setup_slack_ns,0.034186
rde_slice,synth_cells,21462
rde_slice,timed_endpoints,27782
rde_slice,wire_length_um,162132
rde_slice_final,bench_busy_end_ns,9482.5
rde_slice_final,bench_busy_start_ns,1692.5
rde_slice_final,bench_elements_per_cycle,64
rde_slice_final,bench_idle_end_ns,12717.5
rde_slice_final,bench_idle_start_ns,9717.5
rde_slice_final,bench_latency_cycles,12
rde_slice_final,cell_area_um2,4319.41
rde_slice_final,core_area_um2,11451.2
rde_slice_final,die_area_um2,11918.7
rde_slice_final,excepted_endpoints,0
rde_slice_final,exceptions,2
rde_slice_final,hold_slack_ns,0.005531
rde_slice_final,period_ns,1
rde_slice_final,power_mw,34.843
rde_slice_final,setup_slack_ns,0.03299
rde_slice_final,synth_cells,22765
rde_slice_final,timed_endpoints,28388
rde_slice_final,wire_length_um,170393
