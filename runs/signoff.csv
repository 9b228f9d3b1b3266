name,figure,value
vmc_tile,bench_fft_cycles,1590
vmc_tile,bench_lane_stall_cycles,0
vmc_tile,bench_read_latency,6
vmc_tile,bench_write_to_read,1
vmc_tile,cell_area_um2,7157.07
vmc_tile,core_area_um2,31849.7
vmc_tile,die_area_um2,32625.4
vmc_tile,excepted_endpoints,726
vmc_tile,exceptions,11
vmc_tile,hold_slack_ns,-0.001302
vmc_tile,max_delays_ns,5.9042
vmc_tile,period_ns,0.9042
vmc_tile,power_mw,191.089
vmc_tile,setup_slack_ns,-0.000929
vmc_tile,synth_cells,39987
vmc_tile,timed_endpoints,67526
vmc_tile,wire_length_um,471687
