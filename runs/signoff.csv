name,figure,value
srio_port,bench_accept_latency_cycles,8
srio_port,bench_credit_round_trip_cycles,15
srio_port,bench_link_drop_delivered_twice,0
srio_port,bench_link_drop_lost,0
srio_port,bench_partner_reset_delivered_twice,0
srio_port,bench_partner_reset_lost,0
srio_port,bench_rx_packet_cycles,35
srio_port,bench_tx_packet_cycles,35
srio_port,bench_tx_short64_four_priorities_per_kcycle,111
srio_port,bench_tx_short64_one_priority_per_kcycle,111
srio_port,bench_tx_short8_four_priorities_per_kcycle,250
srio_port,bench_tx_short8_one_priority_per_kcycle,250
srio_port,cell_area_um2,9143.93
srio_port,core_area_um2,40422.8
srio_port,die_area_um2,40422.8
srio_port,excepted_endpoints,1364
srio_port,exceptions,22
srio_port,hold_slack_ns,0.006263
srio_port,max_delays_ns,1.8
srio_port,period_ns,0.8
srio_port,power_mw,60.2758
srio_port,setup_slack_ns,0.023469
srio_port,synth_cells,47181
srio_port,timed_endpoints,49217
srio_port,wire_length_um,390101
