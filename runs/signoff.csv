name,figure,value
zfb_blend,bench_cycles,27768
zfb_blend,bench_fused_px_per_kcycle,2000
zfb_blend,bench_workload_steady_from_ns,6901
zfb_blend,bench_workload_steady_to_ns,23285
zfb_blend,cell_area_um2,5530.15
zfb_blend,core_area_um2,8879.29
zfb_blend,die_area_um2,9291.03
zfb_blend,excepted_endpoints,0
zfb_blend,exceptions,2
zfb_blend,hold_slack_ns,0.002562
zfb_blend,period_ns,1
zfb_blend,power_mw,32.256
zfb_blend,setup_slack_ns,-0.004023
zfb_blend,synth_cells,33439
zfb_blend,timed_endpoints,26638
zfb_blend,wire_length_um,197808
zfb_tile,bench_cycles,27768
zfb_tile,bench_fused_px_per_kcycle,2000
zfb_tile,bench_workload_steady_from_ns,6901
zfb_tile,bench_workload_steady_to_ns,23285
zfb_tile,cell_area_um2,7931.75
zfb_tile,core_area_um2,24186.5
zfb_tile,die_area_um2,24863
zfb_tile,excepted_endpoints,0
zfb_tile,exceptions,2
zfb_tile,hold_slack_ns,0.002396
zfb_tile,period_ns,1
zfb_tile,power_mw,54.9248
zfb_tile,setup_slack_ns,0.023987
zfb_tile,synth_cells,43324
zfb_tile,timed_endpoints,36940
zfb_tile,wire_length_um,269467
zfb_top,bench_cycles,27768
zfb_top,bench_fused_px_per_kcycle,2000
zfb_top,bench_workload_steady_from_ns,6901
zfb_top,bench_workload_steady_to_ns,23285
zfb_top,cell_area_um2,1440.14
zfb_top,core_area_um2,167211
zfb_top,die_area_um2,167211
zfb_top,excepted_endpoints,54
zfb_top,exceptions,6
zfb_top,hold_slack_ns,0.003121
zfb_top,max_delays_ns,1
zfb_top,period_ns,1
zfb_top,power_mw,257.743
zfb_top,setup_slack_ns,0.011445
zfb_top,synth_cells,6761
zfb_top,timed_endpoints,9566
zfb_top,wire_length_um,186266
