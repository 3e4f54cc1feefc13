name,figure,value
shendi_bef,bench_cycles_per_block,9.997
shendi_bef,bench_cycles_per_block_1600,10.113
shendi_bef,bench_cycles_per_block_384,10.019
shendi_bef,bench_cycles_per_block_64,9.906
shendi_bef,bench_loopback_lost_frames,0
shendi_bef,bench_loopback_stall_cycles,910
shendi_bef,bench_payload_gbps,1.47
shendi_bef,bench_payload_gbps_1600,1.457
shendi_bef,bench_payload_gbps_384,1.424
shendi_bef,bench_payload_gbps_64,1.323
shendi_bef,bench_tx_latency_cycles,24
shendi_bef,bench_tx_latency_cycles_f89,25
shendi_bef,cell_area_um2,2.251e+06
shendi_bef,core_area_um2,5.16081e+06
shendi_bef,die_area_um2,5.25394e+06
shendi_bef,excepted_endpoints,343
shendi_bef,exceptions,16
shendi_bef,hold_slack_ns,0.09346
shendi_bef,max_delays_ns,8.5
shendi_bef,period_ns,8.5
shendi_bef,power_mw,87.2512
shendi_bef,setup_slack_ns,0.191717
shendi_bef,synth_cells,105961
shendi_bef,timed_endpoints,81816
shendi_bef,wire_length_um,1.22514e+07
shendi_bef_eco1,bench_cycles_per_block,9.985
shendi_bef_eco1,bench_cycles_per_block_1600,10.023
shendi_bef_eco1,bench_cycles_per_block_384,10.023
shendi_bef_eco1,bench_cycles_per_block_64,10.395
shendi_bef_eco1,bench_loopback_lost_frames,0
shendi_bef_eco1,bench_loopback_stall_cycles,910
shendi_bef_eco1,bench_payload_gbps,1.469
shendi_bef_eco1,bench_payload_gbps_1600,1.471
shendi_bef_eco1,bench_payload_gbps_384,1.433
shendi_bef_eco1,bench_payload_gbps_64,1.25
shendi_bef_eco1,bench_tx_latency_cycles,24
shendi_bef_eco1,bench_tx_latency_cycles_f89,25
shendi_bef_eco1,cell_area_um2,2.23278e+06
shendi_bef_eco1,core_area_um2,5.16081e+06
shendi_bef_eco1,die_area_um2,5.25394e+06
shendi_bef_eco1,excepted_endpoints,341
shendi_bef_eco1,exceptions,16
shendi_bef_eco1,hold_slack_ns,0.085133
shendi_bef_eco1,max_delays_ns,8.5
shendi_bef_eco1,period_ns,8.5
shendi_bef_eco1,power_mw,83.7734
shendi_bef_eco1,setup_slack_ns,0.188727
shendi_bef_eco1,synth_cells,101233
shendi_bef_eco1,timed_endpoints,79850
shendi_bef_eco1,wire_length_um,1.20572e+07
