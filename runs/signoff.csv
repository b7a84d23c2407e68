name,figure,value
fec_rx,bench_cycles_per_codeword,320
fec_rx,bench_latency_cycles,68
fec_rx,cell_area_um2,10517.1
fec_rx,core_area_um2,26483.3
fec_rx,die_area_um2,27995.9
fec_rx,excepted_endpoints,569
fec_rx,exceptions,22
fec_rx,hold_slack_ns,0.014076
fec_rx,latency_spread_cycles,0
fec_rx,max_delays_ns,1
fec_rx,period_ns,1
fec_rx,power_mw,31.8088
fec_rx,setup_slack_ns,0.040262
fec_rx,synth_cells,77089
fec_rx,timed_endpoints,33618
fec_rx,wire_length_um,413764
fec_rx_eco,bench_cycles_per_codeword,320
fec_rx_eco,bench_latency_cycles,68
fec_rx_eco,cell_area_um2,10517.1
fec_rx_eco,core_area_um2,26483.3
fec_rx_eco,die_area_um2,27995.9
fec_rx_eco,excepted_endpoints,569
fec_rx_eco,exceptions,22
fec_rx_eco,hold_slack_ns,0.014076
fec_rx_eco,latency_spread_cycles,0
fec_rx_eco,max_delays_ns,1
fec_rx_eco,period_ns,1
fec_rx_eco,power_mw,31.8119
fec_rx_eco,setup_slack_ns,0.00436
fec_rx_eco,synth_cells,77242
fec_rx_eco,timed_endpoints,33618
fec_rx_eco,wire_length_um,413902
