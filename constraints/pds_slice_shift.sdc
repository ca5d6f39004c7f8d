# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so they take 10% each way.
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# PORT GROUPS
set ex_inputs [get_ports {ex_rda_valid ex_rda_addr[*] ex_rdb_valid ex_rdb_addr[*] ex_wb_valid ex_wb_addr[*] ex_wb_mask[*] ex_wb_data[*]}]
set ex_outputs [get_ports {ex_rda_ready ex_rda_data[*] ex_rda_rvalid ex_rdb_ready ex_rdb_data[*] ex_rdb_rvalid ex_wb_ready}]
set reset_input [get_ports rst_n]
set top_inputs [get_ports {wn_valid wn_shared wn_addr[*] wn_mask[*] wn_data[*] wn_slot[*]}]
set top_outputs [get_ports {wn_credit[*] wn_credit_slot[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 $ex_outputs
set_load 5.0 $top_outputs
set_load 5.0 $scan_outputs

# MODE
# Scan shift. No case analysis holds scan_en: the timer passes no clock through a clock gate whose test
# enable is constant, so a case on scan_en would leave every register behind a gate unclocked. With
# scan_en free, every register is clocked, scan_en is timed from its port against the budget below to
# every scan flop's SE pin and every clock gate's test enable, and each scan flop's functional input is
# timed at the shift period as well.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EXECUTION CLUSTER
# The top's 3 ns in shift plus 30 ps for its port buffer and the 4 um strip above the slice.
set_input_delay {*}$outside -max 3030 $ex_inputs
set_input_delay {*}$outside -min 0 $ex_inputs
set_output_delay {*}$outside -max 3030 $ex_outputs
set_output_delay {*}$outside -min 0 $ex_outputs

# RESET
# The top's last reset stage for the slice stands at its rst_n pin: 1800 ps, the functional share of the period.
set_input_delay {*}$outside -max 1800 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# WRITE NETWORK
# These run between a top register and a slice register. The top keeps the same share of the period as in
# the functional mode (63%), and the slice has the rest.
set_input_delay {*}$outside -max 6300 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 6300 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# SCAN
# The top's 3 ns at its west pins plus 300 ps of repeated wire across the outline, to the farthest partition.
set_input_delay {*}$outside -max 3300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
