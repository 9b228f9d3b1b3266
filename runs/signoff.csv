name,figure,value
vmc_cluster,bench_fft_cycles,1584
vmc_cluster,bench_lane_stall_cycles,0
vmc_cluster,bench_mbist_cycles,5151
vmc_cluster,bench_mbist_failures,0
vmc_cluster,bench_mbist_macros,256
vmc_cluster,bench_read_latency,6
vmc_cluster,bench_write_to_read,1
vmc_cluster,cell_area_um2,6919.17
vmc_cluster,core_area_um2,317532
vmc_cluster,die_area_um2,318808
vmc_cluster,excepted_endpoints,1388
vmc_cluster,exceptions,12
vmc_cluster,hold_slack_ns,0.005357
vmc_cluster,max_delays_ns,5.9042
vmc_cluster,period_ns,0.9042
vmc_cluster,power_mw,1567.63
vmc_cluster,setup_slack_ns,0.015914
vmc_cluster,synth_cells,20984
vmc_cluster,timed_endpoints,73374
vmc_cluster,wire_length_um,798376
vmc_tile,bench_fft_cycles,1590
vmc_tile,bench_lane_stall_cycles,0
vmc_tile,bench_read_latency,6
vmc_tile,bench_write_to_read,1
vmc_tile,cell_area_um2,7245.95
vmc_tile,core_area_um2,31801.9
vmc_tile,die_area_um2,32577
vmc_tile,excepted_endpoints,726
vmc_tile,exceptions,11
vmc_tile,hold_slack_ns,0.007729
vmc_tile,max_delays_ns,5.9042
vmc_tile,period_ns,0.9042
vmc_tile,power_mw,194.617
vmc_tile,setup_slack_ns,0.06555
vmc_tile,synth_cells,39125
vmc_tile,timed_endpoints,67802
vmc_tile,wire_length_um,475408
