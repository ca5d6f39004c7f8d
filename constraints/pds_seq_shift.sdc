# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The instruction and descriptor stores have a typical view only, so they take 10% each way.
set stores [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $stores
set_timing_derate -late 1.10 -cell_delay $stores

# PORT GROUPS
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_rready}]
set reset_input [get_ports rst_n]
set top_inputs [get_ports {pkt_valid pkt_kind[*] pkt_addr[*] pkt_data[*] rb_ready wn_credit[*] wn_credit_slot[*]}]
set top_outputs [get_ports {pkt_ready pkt_idle rb_valid rb_data[*] wn_valid wn_slice_mask[*] wn_shared wn_addr[*] wn_mask[*] wn_data[*] wn_slot[*]}]
set launch_inputs [get_ports {launch_ready}]
set launch_outputs [get_ports {launch_valid launch_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 $axi_outputs
set_load 5.0 $launch_outputs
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

# AXI READ
# The top's 3 ns in shift at its south pins plus 30 ps for its port buffer and the strip under the sequencer.
set_input_delay {*}$outside -max 3030 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3030 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# LAUNCH
# The top's 3 ns in shift at its east pins plus 100 ps for its port buffer and about 100 um of repeated wire.
set_input_delay {*}$outside -max 3100 $launch_inputs
set_input_delay {*}$outside -min 0 $launch_inputs
set_output_delay {*}$outside -max 3100 $launch_outputs
set_output_delay {*}$outside -min 0 $launch_outputs

# RESET
# The top's last reset stage for the sequencer stands at its rst_n pin: 1800 ps, the functional share of the period.
set_input_delay {*}$outside -max 1800 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# PACKETS, READBACK AND WRITE NETWORK
# These run between a top register and a sequencer register. The top keeps the same share of the
# period as in the functional mode (63%), and the sequencer has the rest.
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
