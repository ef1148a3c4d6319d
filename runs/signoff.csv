name,figure,value
srio_port,bench_accept_latency_cycles,8
srio_port,bench_rx_packet_cycles,35
srio_port,bench_tx_packet_cycles,35
srio_port,cell_area_um2,8580.27
srio_port,core_area_um2,40422.8
srio_port,die_area_um2,40422.8
srio_port,excepted_endpoints,1344
srio_port,exceptions,21
srio_port,hold_slack_ns,0.009814
srio_port,max_delays_ns,1.8
srio_port,period_ns,0.8
srio_port,power_mw,85.6606
srio_port,setup_slack_ns,0.032446
srio_port,synth_cells,46968
srio_port,timed_endpoints,49044
srio_port,wire_length_um,379532
srio_port-credits,bench_accept_latency_cycles,8
srio_port-credits,bench_credit_round_trip_cycles,15
srio_port-credits,bench_rx_packet_cycles,35
srio_port-credits,bench_tx_packet_cycles,35
srio_port-credits,bench_tx_short64_four_priorities_per_kcycle,111
srio_port-credits,bench_tx_short64_one_priority_per_kcycle,111
srio_port-credits,bench_tx_short8_four_priorities_per_kcycle,250
srio_port-credits,bench_tx_short8_one_priority_per_kcycle,250
srio_port-credits,cell_area_um2,8589.57
srio_port-credits,core_area_um2,40422.8
srio_port-credits,die_area_um2,40422.8
srio_port-credits,excepted_endpoints,1344
srio_port-credits,exceptions,21
srio_port-credits,hold_slack_ns,0.009814
srio_port-credits,max_delays_ns,1.8
srio_port-credits,period_ns,0.8
srio_port-credits,power_mw,84.7752
srio_port-credits,setup_slack_ns,0.032249
srio_port-credits,synth_cells,47514
srio_port-credits,timed_endpoints,49064
srio_port-credits,wire_length_um,380225
