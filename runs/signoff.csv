name,figure,value
packet_buffer,bench_dequeue_latency_cycles,6
packet_buffer,bench_sustained_gbps,805.5
packet_buffer,cell_area_um2,18035
packet_buffer,core_area_um2,86914.5
packet_buffer,die_area_um2,89667.7
packet_buffer,excepted_endpoints,1808
packet_buffer,exceptions,12
packet_buffer,hold_slack_ns,0.0037
packet_buffer,max_delays_ns,10.941
packet_buffer,period_ns,0.941
packet_buffer,power_mw,221.082
packet_buffer,setup_slack_ns,0.003824
packet_buffer,synth_cells,96609
packet_buffer,timed_endpoints,81952
packet_buffer,wire_length_um,2.65746e+06
