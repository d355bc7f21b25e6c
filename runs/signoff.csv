name,figure,value
pbc,bench_packet_rate_mpps,7.484
pbc,bench_packets_per_1000_cycles,59.88
pbc,bench_read_cycles_per_cell,5.049
pbc,bench_read_request_cycles,10
pbc,bench_read_request_turnaround_cycles,14
pbc,bench_read_request_write_push_cycles,10
pbc,bench_small_frame_read_cycles_per_cell,8.351
pbc,bench_small_frame_write_cycles_per_cell,5.155
pbc,bench_workload_packet_rate_mpps,1.984
pbc,bench_workload_packets_per_1000_cycles,15.88
pbc,bench_write_cycles_per_cell,4.935
pbc,cell_area_um2,2.36115e+06
pbc,core_area_um2,7.91239e+06
pbc,die_area_um2,8.06246e+06
pbc,excepted_endpoints,40912
pbc,exceptions,16
pbc,hold_slack_ns,0.085508
pbc,max_delays_ns,8
pbc,period_ns,8
pbc,power_mw,147.409
pbc,setup_slack_ns,0.067327
pbc,synth_cells,108581
pbc,timed_endpoints,125290
pbc,wire_length_um,9.82108e+06
pbc_b,bench_packet_rate_mpps,7.484
pbc_b,bench_packets_per_1000_cycles,59.88
pbc_b,bench_read_cycles_per_cell,5.049
pbc_b,bench_read_request_cycles,10
pbc_b,bench_read_request_turnaround_cycles,14
pbc_b,bench_read_request_write_push_cycles,10
pbc_b,bench_small_frame_read_cycles_per_cell,8.351
pbc_b,bench_small_frame_write_cycles_per_cell,5.155
pbc_b,bench_workload_packet_rate_mpps,1.984
pbc_b,bench_workload_packets_per_1000_cycles,15.88
pbc_b,bench_write_cycles_per_cell,4.935
pbc_b,cell_area_um2,2.36254e+06
pbc_b,cells_changed,228
pbc_b,core_area_um2,7.91239e+06
pbc_b,die_area_um2,8.06246e+06
pbc_b,excepted_endpoints,40912
pbc_b,exceptions,16
pbc_b,hold_slack_ns,0.029792
pbc_b,max_delays_ns,8
pbc_b,period_ns,8
pbc_b,power_mw,147.432
pbc_b,setup_slack_ns,0.067398
pbc_b,synth_cells,136298
pbc_b,timed_endpoints,125290
pbc_b,wire_length_um,9.82288e+06
pbc_c,bench_packet_rate_mpps,7.484
pbc_c,bench_packets_per_1000_cycles,59.88
pbc_c,bench_read_cycles_per_cell,5.049
pbc_c,bench_read_request_cycles,10
pbc_c,bench_read_request_turnaround_cycles,14
pbc_c,bench_read_request_write_push_cycles,10
pbc_c,bench_small_frame_read_cycles_per_cell,8.351
pbc_c,bench_small_frame_write_cycles_per_cell,5.155
pbc_c,bench_workload_packet_rate_mpps,1.984
pbc_c,bench_workload_packets_per_1000_cycles,15.88
pbc_c,bench_write_cycles_per_cell,4.935
pbc_c,cell_area_um2,2.35832e+06
pbc_c,core_area_um2,7.91239e+06
pbc_c,die_area_um2,8.06246e+06
pbc_c,excepted_endpoints,40912
pbc_c,exceptions,16
pbc_c,hold_slack_ns,0.080407
pbc_c,max_delays_ns,8
pbc_c,period_ns,8
pbc_c,power_mw,98.0757
pbc_c,setup_slack_ns,0.100465
pbc_c,synth_cells,92240
pbc_c,timed_endpoints,128288
pbc_c,wire_length_um,9.13174e+06
