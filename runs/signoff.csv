name,figure,value
nolina_rde,bench_busy_end_ns,9482.5
nolina_rde,bench_busy_start_ns,1692.5
nolina_rde,bench_elements_per_cycle,64
nolina_rde,bench_idle_end_ns,12717.5
nolina_rde,bench_idle_start_ns,9717.5
nolina_rde,bench_latency_cycles,12
nolina_rde,cell_area_um2,9460.63
nolina_rde,core_area_um2,79315.5
nolina_rde,die_area_um2,80572.4
nolina_rde,excepted_endpoints,336
nolina_rde,exceptions,14
nolina_rde,hold_slack_ns,0.005266
nolina_rde,max_delays_ns,1
nolina_rde,period_ns,1
nolina_rde,power_mw,178.368
nolina_rde,setup_slack_ns,0.057778
nolina_rde,synth_cells,47157
nolina_rde,timed_endpoints,59180
nolina_rde,wire_length_um,909858
nolina_rde_final,bench_busy_end_ns,9482.5
nolina_rde_final,bench_busy_start_ns,1692.5
nolina_rde_final,bench_elements_per_cycle,64
nolina_rde_final,bench_idle_end_ns,12717.5
nolina_rde_final,bench_idle_start_ns,9717.5
nolina_rde_final,bench_latency_cycles,12
nolina_rde_final,cell_area_um2,9460.7
nolina_rde_final,core_area_um2,79315.5
nolina_rde_final,die_area_um2,80572.4
nolina_rde_final,excepted_endpoints,336
nolina_rde_final,exceptions,14
nolina_rde_final,hold_slack_ns,0.005266
nolina_rde_final,max_delays_ns,1
nolina_rde_final,period_ns,1
nolina_rde_final,power_mw,168.928
nolina_rde_final,setup_slack_ns,0.048016
nolina_rde_final,synth_cells,47157
nolina_rde_final,timed_endpoints,59380
nolina_rde_final,wire_length_um,909858
rde_slice,bench_busy_end_ns,9482.5
rde_slice,bench_busy_start_ns,1692.5
rde_slice,bench_elements_per_cycle,64
rde_slice,bench_idle_end_ns,12717.5
rde_slice,bench_idle_start_ns,9717.5
rde_slice,bench_latency_cycles,12
rde_slice,cell_area_um2,4059.67
rde_slice,core_area_um2,11451.2
rde_slice,die_area_um2,11918.7
rde_slice,excepted_endpoints,0
rde_slice,exceptions,2
rde_slice,hold_slack_ns,0.003613
rde_slice,period_ns,1
rde_slice,power_mw,36.7426
rde_slice,setup_slack_ns,0.030513
rde_slice,synth_cells,21462
rde_slice,timed_endpoints,27782
rde_slice,wire_length_um,159974
rde_slice_final,bench_busy_end_ns,9482.5
rde_slice_final,bench_busy_start_ns,1692.5
rde_slice_final,bench_elements_per_cycle,64
rde_slice_final,bench_idle_end_ns,12717.5
rde_slice_final,bench_idle_start_ns,9717.5
rde_slice_final,bench_latency_cycles,12
rde_slice_final,cell_area_um2,4247.78
rde_slice_final,core_area_um2,11451.2
rde_slice_final,die_area_um2,11918.7
rde_slice_final,excepted_endpoints,0
rde_slice_final,exceptions,2
rde_slice_final,hold_slack_ns,0.005196
rde_slice_final,period_ns,1
rde_slice_final,power_mw,34.7107
rde_slice_final,setup_slack_ns,0.042378
rde_slice_final,synth_cells,22765
rde_slice_final,timed_endpoints,28388
rde_slice_final,wire_length_um,167317
