source flow/common/scan_swap.tcl
source flow/common/macro_gates.tcl
::size_macro_gates
source flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# NORTH EDGE, EXECUTION CLUSTER
# Lane k owns data bits 32k+31 to 32k of each operand and the writeback. Its three buses run interleaved
# above the quarter of the edge for that lane, lane 0 at the west, and the request and handshake pins sit
# between lanes 1 and 2.
proc ::lane_pins {lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "ex_rda_data\[$bit\]" "ex_rdb_data\[$bit\]" "ex_wb_data\[$bit\]"
  }
  return $names
}
set control [concat ex_rda_valid ex_rda_ready [::bus_bits ex_rda_addr*] ex_rda_rvalid \
  ex_rdb_valid ex_rdb_ready [::bus_bits ex_rdb_addr*] ex_rdb_rvalid \
  ex_wb_valid ex_wb_ready [::bus_bits ex_wb_addr*] [::bus_bits ex_wb_mask*]]
set north [concat [::lane_pins 0] [::lane_pins 1] $control [::lane_pins 2] [::lane_pins 3]]
::place_edge_pins $north north 1.0 [expr {$width - 1.0}]

# SOUTH EDGE, WRITE NETWORK
# Row data enters under its lanes like the operands leave above them. Clock and reset sit at the centre,
# next to the row control and the credits, and the scan pins at the west end.
proc ::row_pins {lane} {
  set names {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "wn_data\[$bit\]"
  }
  return [linsert $names 16 "wn_mask\[$lane\]"]
}
set scan [concat [::bus_bits scan_in*] scan_en [::bus_bits scan_out*]]
set centre [concat wn_valid wn_shared [::bus_bits wn_addr*] [::bus_bits wn_slot*] clk rst_n \
  [::bus_bits {wn_credit\[*}] [::bus_bits wn_credit_slot*]]
set south [concat $scan [::row_pins 0] [::row_pins 1] $centre [::row_pins 2] [::row_pins 3]]
::place_edge_pins $south south 1.0 [expr {$width - 1.0}]

::check_pins_placed
