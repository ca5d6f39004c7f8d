# PARTITION CLOCK PIN SLEW WHILE THE CLOCK IS IDEAL
# The timer reads each partition view's clock-tree path at the slew that it computes on the partition's
# clock pin. Before the tree that pin hangs on the port's unbuffered net, at 2.5 to 3.2 ns against the
# tables' 80 ps at most, and the extrapolated path (656.1 ps for the slice at SS) put the partitions'
# registers hundreds of ps early. Each stage before the tree gives the pins the ideal clock's own
# transition, at which the SDC's pin latencies are read from the same tables. The transition is an
# annotation, not SDC, so every stage that times the ideal clock sets it again.
set partition_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pds_slice || ref_name == pds_seq" *] \
  -filter "lib_pin_name == clk"]
if {[llength $partition_clock_pins] != 5} {
  utl::error FLW 1011 "[llength $partition_clock_pins] partition clock pins found before the tree, expected 5"
}
foreach scene [sta::scenes] {
  set_assigned_transition -scene $scene 0 $partition_clock_pins
}
