name,figure,value
kite_dma,bench_cycles,21638
kite_dma,bench_lookups_per_cycle,1
kite_dma,bench_rx_gbps,230.4
kite_dma,bench_tunnel_latency_cycles,2
kite_dma,bench_tx_gbps,230
kite_dma,cell_area_um2,24214.8
kite_dma,core_area_um2,57831.3
kite_dma,die_area_um2,58943.9
kite_dma,excepted_endpoints,4126
kite_dma,exceptions,12
kite_dma,hold_slack_ns,0.005488
kite_dma,max_delays_ns,12.111
kite_dma,period_ns,1.111
kite_dma,power_mw,176.485
kite_dma,setup_slack_ns,0.015016
kite_dma,synth_cells,160999
kite_dma,timed_endpoints,121184
kite_dma,wire_length_um,1.46031e+06
kite_dma_eco,bench_cycles,21638
kite_dma_eco,bench_lookups_per_cycle,1
kite_dma_eco,bench_rx_gbps,230.4
kite_dma_eco,bench_tunnel_latency_cycles,2
kite_dma_eco,bench_tx_gbps,230
kite_dma_eco,cell_area_um2,24439.9
kite_dma_eco,core_area_um2,57831.3
kite_dma_eco,die_area_um2,58943.9
kite_dma_eco,excepted_endpoints,4126
kite_dma_eco,exceptions,12
kite_dma_eco,hold_slack_ns,0.007291
kite_dma_eco,max_delays_ns,12.111
kite_dma_eco,period_ns,1.111
kite_dma_eco,power_mw,178.06
kite_dma_eco,setup_slack_ns,0.003356
kite_dma_eco,synth_cells,160999
kite_dma_eco,timed_endpoints,121184
kite_dma_eco,wire_length_um,1.46105e+06
kite_dma_lp,bench_cycles,21638
kite_dma_lp,bench_lookups_per_cycle,1
kite_dma_lp,bench_rx_gbps,230.4
kite_dma_lp,bench_tunnel_latency_cycles,2
kite_dma_lp,bench_tx_gbps,230
kite_dma_lp,cell_area_um2,21304.9
kite_dma_lp,core_area_um2,57831.3
kite_dma_lp,die_area_um2,58943.9
kite_dma_lp,excepted_endpoints,4126
kite_dma_lp,exceptions,12
kite_dma_lp,hold_slack_ns,0.003803
kite_dma_lp,max_delays_ns,12.111
kite_dma_lp,period_ns,1.111
kite_dma_lp,power_mw,144.079
kite_dma_lp,setup_slack_ns,0.020816
kite_dma_lp,synth_cells,113354
kite_dma_lp,timed_endpoints,130625
kite_dma_lp,wire_length_um,1.16779e+06
