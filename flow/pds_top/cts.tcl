# CLOCK WIRE ESTIMATE
# The tree routes on M4 to M6, so it is estimated on M5 rather than the platform's average clock layer.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree builder ignores latency on macro pins and would balance the partitions' clock pins with the
# top's registers. They leave the clock net here, and post_cts.tcl drives them from a trunk of its own,
# early by each partition's insertion delay.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni {pds_slice pds_seq}} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    utl::error FLW 971 "[$inst getName]/clk is not on the clock net clk"
  }
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
utl::info FLW 972 "[llength $::partition_clock_pins] partition clock pins taken off clk before the tree"

# IDEAL-CLOCK LATENCIES
# The latencies that the SDC set on the partition clock pins while the clock was ideal came along in the
# placed SDC, and a pin with a latency would stay ideal under the tree.
set partition_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pds_slice || ref_name == pds_seq" *] -filter "lib_pin_name == clk"]
if {[llength $partition_clock_pins] != 5} {
  utl::error FLW 1012 "[llength $partition_clock_pins] partition clock pins found, expected 5"
}
unset_clock_latency $partition_clock_pins
