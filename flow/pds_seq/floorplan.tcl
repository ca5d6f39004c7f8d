source flow/common/scan_swap.tcl
source flow/common/macro_gates.tcl
::size_macro_gates
source flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# SOUTH EDGE, AXI
# Address channel at the west, read data channel at the east, with clock and reset at the west end,
# nearest the top's clock pin at the centre of the outline.
set address [concat axi_arvalid axi_arready [::bus_bits axi_araddr*] [::bus_bits axi_arlen*] \
  [::bus_bits axi_arsize*] [::bus_bits axi_arburst*] [::bus_bits axi_arid*]]
set read [concat axi_rvalid axi_rready [::bus_bits axi_rid*] [::bus_bits axi_rresp*] axi_rlast \
  [::bus_bits axi_rdata*]]
::place_edge_pins [concat clk rst_n $address $read] south 1.0 [expr {$width - 1.0}]

# NORTH EDGE, WRITE NETWORK
# Rows leave toward the write network's centre stage beside the sensor, west of the sequencer, and the
# credits return beside them.
set rows [concat wn_valid [::bus_bits wn_slice_mask*] wn_shared [::bus_bits wn_addr*] [::bus_bits wn_mask*] \
  [::bus_bits wn_slot*] [::bus_bits wn_data*]]
set credits [concat [::bus_bits {wn_credit\[*}] [::bus_bits wn_credit_slot*]]
::place_edge_pins [concat $rows $credits] north 1.0 [expr {$width - 1.0}]

# WEST EDGE, PACKETS, READBACK AND SCAN
# Below the descriptor store, which stands in the north-west corner.
set packets [concat pkt_valid pkt_ready [::bus_bits pkt_kind*] [::bus_bits pkt_addr*] [::bus_bits pkt_data*] pkt_idle]
set readback [concat rb_valid rb_ready [::bus_bits rb_data*]]
set scan [concat scan_en [::bus_bits scan_in*] [::bus_bits scan_out*]]
::place_edge_pins [concat $scan $readback $packets] west 1.0 [expr {$height - 46.0}]

# EAST EDGE, LAUNCH
# Below the instruction store, which stands in the north-east corner.
set launch [concat launch_valid launch_ready [::bus_bits launch_data*]]
::place_edge_pins $launch east 1.0 [expr {$height - 46.0}]

::check_pins_placed
