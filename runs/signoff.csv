name,figure,value
llr_port,bench_fec_latency_cycles,41
llr_port,bench_replay_latency_cycles,2
llr_port,bench_rx_line_gbps,160
llr_port,bench_tx_flits_per_cycle,0.593
llr_port,cell_area_um2,7302.5
llr_port,core_area_um2,25914.6
llr_port,die_area_um2,26806.7
llr_port,excepted_endpoints,0
llr_port,exceptions,2
llr_port,hold_slack_ns,0.008552
llr_port,period_ns,1
llr_port,power_mw,97.2174
llr_port,setup_slack_ns,0.07563
llr_port,synth_cells,42728
llr_port,timed_endpoints,27992
llr_port,wire_length_um,476762
llr_port_1100mhz,bench_fec_latency_cycles,41
llr_port_1100mhz,bench_hold_recovery_cycles,750
llr_port_1100mhz,bench_hold_recovery_cycles_integration,70
llr_port_1100mhz,bench_nak_restarts_per_loss,1
llr_port_1100mhz,bench_new_flits_per_cycle,0.423
llr_port_1100mhz,bench_replay_capacity_flits,256
llr_port_1100mhz,bench_replay_latency_cycles,4
llr_port_1100mhz,bench_rx_line_gbps,176.02
llr_port_1100mhz,bench_tx_flits_per_cycle,0.607
llr_port_1100mhz,cell_area_um2,7488.75
llr_port_1100mhz,core_area_um2,25914.6
llr_port_1100mhz,die_area_um2,26806.7
llr_port_1100mhz,excepted_endpoints,0
llr_port_1100mhz,exceptions,2
llr_port_1100mhz,hold_slack_ns,0.010838
llr_port_1100mhz,period_ns,0.909
llr_port_1100mhz,power_mw,103.238
llr_port_1100mhz,setup_slack_ns,0.014572
llr_port_1100mhz,synth_cells,44307
llr_port_1100mhz,timed_endpoints,28276
llr_port_1100mhz,wire_length_um,470987
llr_port_eco1,bench_fec_latency_cycles,41
llr_port_eco1,bench_hold_recovery_cycles,750
llr_port_eco1,bench_hold_recovery_cycles_integration,70
llr_port_eco1,bench_nak_restarts_per_loss,1
llr_port_eco1,bench_new_flits_per_cycle,0.423
llr_port_eco1,bench_replay_capacity_flits,256
llr_port_eco1,bench_replay_latency_cycles,4
llr_port_eco1,bench_rx_line_gbps,160
llr_port_eco1,bench_tx_flits_per_cycle,0.607
llr_port_eco1,cell_area_um2,7383.94
llr_port_eco1,core_area_um2,25914.6
llr_port_eco1,die_area_um2,26806.7
llr_port_eco1,excepted_endpoints,0
llr_port_eco1,exceptions,1
llr_port_eco1,hold_slack_ns,0.007286
llr_port_eco1,period_ns,1
llr_port_eco1,power_mw,97.7596
llr_port_eco1,setup_slack_ns,0.056156
llr_port_eco1,synth_cells,43540
llr_port_eco1,timed_endpoints,34780
llr_port_eco1,wire_length_um,482932
llr_tile,bench_fec_latency_cycles,42
llr_tile,bench_replay_latency_cycles,3
llr_tile,bench_rx_line_gbps,160
llr_tile,bench_tx_flits_per_cycle,0.553
llr_tile,cell_area_um2,6963.38
llr_tile,core_area_um2,429651
llr_tile,die_area_um2,433882
llr_tile,excepted_endpoints,316
llr_tile,exceptions,18
llr_tile,hold_slack_ns,0.002747
llr_tile,max_delays_ns,16
llr_tile,period_ns,1
llr_tile,power_mw,793.91
llr_tile,setup_slack_ns,0.07383
llr_tile,synth_cells,25342
llr_tile,timed_endpoints,34448
llr_tile,wire_length_um,1.04072e+06
llr_tile_1100mhz,bench_fec_latency_cycles,42
llr_tile_1100mhz,bench_hold_recovery_cycles,750
llr_tile_1100mhz,bench_hold_recovery_cycles_integration,72
llr_tile_1100mhz,bench_nak_restarts_per_loss,1
llr_tile_1100mhz,bench_new_flits_per_cycle,0.304
llr_tile_1100mhz,bench_replay_capacity_flits,256
llr_tile_1100mhz,bench_replay_latency_cycles,4
llr_tile_1100mhz,bench_rx_line_gbps,176.02
llr_tile_1100mhz,bench_tx_flits_per_cycle,0.421
llr_tile_1100mhz,cell_area_um2,6844.27
llr_tile_1100mhz,core_area_um2,429651
llr_tile_1100mhz,die_area_um2,433882
llr_tile_1100mhz,excepted_endpoints,316
llr_tile_1100mhz,exceptions,18
llr_tile_1100mhz,hold_slack_ns,0.009853
llr_tile_1100mhz,max_delays_ns,15.909
llr_tile_1100mhz,period_ns,0.909
llr_tile_1100mhz,power_mw,841.978
llr_tile_1100mhz,setup_slack_ns,0.041035
llr_tile_1100mhz,synth_cells,25930
llr_tile_1100mhz,timed_endpoints,34448
llr_tile_1100mhz,wire_length_um,1.02783e+06
llr_tile_eco1,bench_fec_latency_cycles,42
llr_tile_eco1,bench_hold_recovery_cycles,750
llr_tile_eco1,bench_hold_recovery_cycles_integration,72
llr_tile_eco1,bench_nak_restarts_per_loss,1
llr_tile_eco1,bench_new_flits_per_cycle,0.304
llr_tile_eco1,bench_replay_capacity_flits,256
llr_tile_eco1,bench_replay_latency_cycles,4
llr_tile_eco1,bench_rx_line_gbps,160
llr_tile_eco1,bench_tx_flits_per_cycle,0.421
llr_tile_eco1,cell_area_um2,7795.74
llr_tile_eco1,core_area_um2,429651
llr_tile_eco1,die_area_um2,433882
llr_tile_eco1,excepted_endpoints,12176
llr_tile_eco1,exceptions,17
llr_tile_eco1,hold_slack_ns,0.010068
llr_tile_eco1,max_delays_ns,16
llr_tile_eco1,period_ns,1
llr_tile_eco1,power_mw,797.31
llr_tile_eco1,setup_slack_ns,0.014651
llr_tile_eco1,synth_cells,33161
llr_tile_eco1,timed_endpoints,40334
llr_tile_eco1,wire_length_um,1.08626e+06
