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
