name,figure,value
shendi_bef,bench_cycles_per_block,10.933
shendi_bef,bench_cycles_per_block_1600,10.806
shendi_bef,bench_cycles_per_block_384,11.167
shendi_bef,bench_cycles_per_block_64,11.214
shendi_bef,bench_payload_gbps,1.344
shendi_bef,bench_payload_gbps_1600,1.362
shendi_bef,bench_payload_gbps_384,1.279
shendi_bef,bench_payload_gbps_64,1.194
shendi_bef,bench_tx_latency_cycles,24
shendi_bef,bench_tx_latency_cycles_f89,25
shendi_bef,cell_area_um2,2.136e+06
shendi_bef,core_area_um2,5.16081e+06
shendi_bef,die_area_um2,5.25394e+06
shendi_bef,excepted_endpoints,341
shendi_bef,exceptions,16
shendi_bef,hold_slack_ns,0.094451
shendi_bef,max_delays_ns,8.5
shendi_bef,period_ns,8.5
shendi_bef,power_mw,79.2817
shendi_bef,setup_slack_ns,0.159787
shendi_bef,synth_cells,95938
shendi_bef,timed_endpoints,79850
shendi_bef,wire_length_um,1.10755e+07
