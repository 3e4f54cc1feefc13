name,figure,value
shendi_bef,bench_cycles_per_block,11.288
shendi_bef,bench_cycles_per_block_1600,10.736
shendi_bef,bench_cycles_per_block_384,11.237
shendi_bef,bench_cycles_per_block_64,11.39
shendi_bef,bench_payload_gbps,1.303
shendi_bef,bench_payload_gbps_1600,1.373
shendi_bef,bench_payload_gbps_384,1.285
shendi_bef,bench_payload_gbps_64,1.197
shendi_bef,bench_tx_latency_cycles,24
shendi_bef,bench_tx_latency_cycles_f89,25
shendi_bef,cell_area_um2,2.11138e+06
shendi_bef,core_area_um2,5.16081e+06
shendi_bef,die_area_um2,5.25394e+06
shendi_bef,excepted_endpoints,343
shendi_bef,exceptions,16
shendi_bef,hold_slack_ns,0.073474
shendi_bef,max_delays_ns,8.5
shendi_bef,period_ns,8.5
shendi_bef,power_mw,79.7456
shendi_bef,setup_slack_ns,0.185459
shendi_bef,synth_cells,96458
shendi_bef,timed_endpoints,78833
shendi_bef,wire_length_um,1.163e+07
