# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' SRAMs have a typical view only, so they take 10% each way. They are seen only when the
# partitions are read flat; their abstracts already carry the derate.
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# The partitions' views hold their own 5% derates, and 10% on their SRAMs, in every table, so their
# instances take no second derate here.
set partition_views [get_lib_cells -quiet {*/pds_slice */pds_seq}]
if {[llength $partition_views]} {
  set_timing_derate -early 1.0 -cell_delay $partition_views
  set_timing_derate -late 1.0 -cell_delay $partition_views
}

# PORT GROUPS
set ex_inputs [get_ports {ex_rda_valid[*] ex_rda_addr[*] ex_rdb_valid[*] ex_rdb_addr[*] ex_wb_valid[*] ex_wb_addr[*] ex_wb_mask[*] ex_wb_data[*]}]
set ex_outputs [get_ports {ex_rda_ready[*] ex_rda_data[*] ex_rda_rvalid[*] ex_rdb_ready[*] ex_rdb_data[*] ex_rdb_rvalid[*] ex_wb_ready[*]}]
set stream_inputs [get_ports {task_valid task_data[*] status_ready launch_ready}]
set stream_outputs [get_ports {task_ready status_valid status_data[*] launch_valid launch_data[*]}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid[*] axi_rready}]
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25]}]
set sensor_inputs [get_ports {sensor_rst_n scan_in[26]}]
set sensor_outputs [get_ports {alarm scan_out[26]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 $ex_outputs
set_load 5.0 $stream_outputs
set_load 5.0 $axi_outputs
set_load 5.0 $core_outputs
set_load 5.0 $sensor_outputs

# TRANSITION LIMIT AT THE PARTITIONS' PINS
# The partitions' timing views carry no transition limit on their pins, so without a limit of the design's
# own the top's repair and its electrical check would let an edge of any length into a partition. On the
# closing run's layout the write network reached u_slice0/wn_data[48] at 568.5 ps in flat timing (run
# record "Partition views against the flat run"). The limit is the standard cells' own 320 ps, since a
# kit cell is the first behind every partition pin; it changes nothing at the top's own cells.
set_max_transition 320 [current_design]

# MODE
# Scan shift. No case analysis holds scan_en: the timer passes no clock through a clock gate whose test
# enable is constant, so a case on scan_en would leave every register behind a gate unclocked. With
# scan_en free, every register is clocked, scan_en is timed from its port against the budget below to
# every scan flop's SE pin and every clock gate's test enable, and each scan flop's functional input is
# timed at the shift period as well.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set sensor_side [at_mean_arrival sensor_clk]

# EXECUTION CLUSTER
set_input_delay {*}$outside -max 3000 $ex_inputs
set_input_delay {*}$outside -min 0 $ex_inputs
set_output_delay {*}$outside -max 3000 $ex_outputs
set_output_delay {*}$outside -min 0 $ex_outputs

# TASK, STATUS AND LAUNCH STREAMS
set_input_delay {*}$outside -max 3000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 3000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# AXI READ
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# The sequencer ties these request bits (16-byte aligned INCR bursts of at most 16 beats, engine IDs 0 to 2),
# and its timing model has no arc to them, so they are held at their values here.
set_case_analysis 0 [get_pins {u_seq/axi_araddr[0] u_seq/axi_araddr[1] u_seq/axi_araddr[2] u_seq/axi_araddr[3]}]
set_case_analysis 0 [get_pins {u_seq/axi_arlen[4] u_seq/axi_arlen[5] u_seq/axi_arlen[6] u_seq/axi_arlen[7]}]
set_case_analysis 0 [get_pins {u_seq/axi_arid[2] u_seq/axi_arid[3] u_seq/axi_arsize[0] u_seq/axi_arsize[1] u_seq/axi_arburst[1]}]
set_case_analysis 1 [get_pins {u_seq/axi_arsize[2] u_seq/axi_arburst[0]}]

# RESET AND SCAN, CORE CLOCK
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# RESET, ALARM AND SCAN, SENSOR CLOCK
set_input_delay {*}$sensor_side -max 3000 $sensor_inputs
set_input_delay {*}$sensor_side -min 0 $sensor_inputs
set_output_delay {*}$sensor_side -max 3000 $sensor_outputs
set_output_delay {*}$sensor_side -min 0 $sensor_outputs

# CLOCK DOMAIN CROSSINGS
# Samples and settings cross between clk and sensor_clk by a handshake through two-stage synchronizers,
# and scan_en, timed on clk, reaches the sensor chain's flops. The two clocks are asynchronous, so hold
# between them is not checked. In shift the bound is the shift period, because scan_en arrives 3 ns late
# by its budget.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk] 10000
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
