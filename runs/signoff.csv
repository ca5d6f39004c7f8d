name,figure,value
pds_seq,bench_fabric_stall_cycles,0
pds_seq,bench_load_cycles,70
pds_seq,bench_operand_latency_cycles,3
pds_seq,bench_write_latency_cycles,7
pds_seq,cell_area_um2,3663.2
pds_seq,core_area_um2,8452.8
pds_seq,die_area_um2,8854.74
pds_seq,excepted_endpoints,0
pds_seq,exceptions,1
pds_seq,hold_slack_ns,0.00875
pds_seq,period_ns,1.111
pds_seq,power_mw,11.8506
pds_seq,setup_slack_ns,0.02171
pds_seq,synth_cells,22260
pds_seq,timed_endpoints,23251
pds_seq,wire_length_um,137224
pds_slice,bench_fabric_stall_cycles,0
pds_slice,bench_load_cycles,70
pds_slice,bench_operand_latency_cycles,3
pds_slice,bench_write_latency_cycles,7
pds_slice,cell_area_um2,3351.43
pds_slice,core_area_um2,9551.49
pds_slice,die_area_um2,9982.82
pds_slice,excepted_endpoints,0
pds_slice,exceptions,1
pds_slice,hold_slack_ns,0.006211
pds_slice,period_ns,1.111
pds_slice,power_mw,27.5777
pds_slice,setup_slack_ns,0.033303
pds_slice,synth_cells,12415
pds_slice,timed_endpoints,30751
pds_slice,wire_length_um,198378
pds_top,bench_fabric_stall_cycles,0
pds_top,bench_load_cycles,70
pds_top,bench_operand_latency_cycles,3
pds_top,bench_write_latency_cycles,7
pds_top,cell_area_um2,958.023
pds_top,core_area_um2,98326.3
pds_top,die_area_um2,99832.5
pds_top,excepted_endpoints,474
pds_top,exceptions,17
pds_top,hold_slack_ns,0.003518
pds_top,max_delays_ns,11.111
pds_top,period_ns,1.111
pds_top,power_mw,126.527
pds_top,setup_slack_ns,0.092048
pds_top,synth_cells,2990
pds_top,timed_endpoints,10673
pds_top,wire_length_um,119093
