# NORTH BAND TRUNK
# The registers north of the macro row (u_rda, u_rdb, u_wbpipe) were reached by one net from south of the
# row that the tree step estimated straight across and the global router took round the row's east end,
# so at FF they landed 39 ps after the mean on the global route. They now hang on a branch of their own:
# a buffer at the south mouth of the channel nearest the clock port, one wire up that channel on M5, where
# the register tree already crosses, and a buffer at its north mouth that feeds every clock load north of
# the row whose net started south of it. The two buffers stand in one column, so the trunk is a straight
# two-pin wire that every estimate takes the same way, and it gets a double-width, double-spacing rule.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

source flow/common/clock_nets.tcl

# CROSSING
source flow/pds_slice/crossing.tcl
set crossing [::north_crossing]
set crossing_x [dict get $crossing x]
set crossing_gap [dict get $crossing gap]
set row_bottom [dict get $crossing bottom]
set channel_top [dict get $crossing top]
set row_top [dict get $crossing row_top]

# The sites kept free since the floorplan take the trunk's buffers.
set sites [::north_crossing_sites $crossing]
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $sites} {
    odb::dbBlockage_destroy $blockage
    incr freed
  }
}
if {$freed != 2} {
  utl::error FLW 1002 "$freed of the north trunk's two sites found on the floorplan"
}

# LOADS THAT CROSS THE ROW
set crossing {}
set feeds {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [::net_driver $net]
  if {$driver eq "NULL" || [lindex [$driver getLocation] 1] >= $row_bottom} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[lindex [[$iterm getInst] getLocation] 1] > $row_top} {
      lappend crossing $iterm
      dict set feeds [$net getName] $net
    }
  }
}
if {[llength $crossing] == 0} {
  utl::error FLW 1003 "no clock load north of the macro row is fed from south of it"
}
foreach iterm $crossing {
  utl::info FLW 1004 [format "north trunk load %s/%s, was on %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
}

# The trunk's feed: the first crossing net and each net above it up to the clock port.
set feed_net [lindex [dict values $feeds] 0]
set chain [list $feed_net]
set driver [::net_driver $feed_net]
while {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
  set feed_net [[$driver findITerm A] getNet]
  lappend chain $feed_net
  set driver [::net_driver $feed_net]
}

# TRUNK
set half_width [expr {[$trunk_master getWidth] / 2}]
set south [::clock_buffer clk_north_south $trunk_master [lindex $chain 0] [expr {$crossing_x - $half_width}] \
  [expr {$row_bottom - 2 * $dbu}]]
set north [::clock_buffer clk_north_north $trunk_master [[$south findITerm Y] getNet] \
  [expr {$crossing_x - $half_width}] [expr {$channel_top + 1 * $dbu}]]
set trunk_net [[$south findITerm Y] getNet]
set band_net [[$north findITerm Y] getNet]
foreach iterm $crossing {
  set kept [[$iterm getNet] isDoNotTouch]
  [$iterm getNet] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $band_net
}
set ::trunk_nets [list [$trunk_net getName] [$band_net getName]]
create_ndr -name north_trunk -spacing {M2:M6 *2} -width {M2:M6 *2}
assign_ndr -ndr north_trunk -net [$trunk_net getName]
global_connect
detailed_placement
$south setPlacementStatus FIRM
$north setPlacementStatus FIRM
utl::info FLW 1005 [format "north trunk at x %.3f um in a %.2f um channel, %d loads, feed %s" \
  [expr {$crossing_x / double($dbu)}] [expr {$crossing_gap / double($dbu)}] [llength $crossing] [[lindex $chain 0] getName]]

# BAND ARRIVAL
# The band's mean against all registers' mean, averaged over both corners.
proc ::band_offsets {row_top} {
  estimate_parasitics -placement
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums [dict create]
  dict for {pin corners} $all {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set band [expr {[lindex [$inst getLocation] 1] > $row_top}]
    dict for {corner time} $corners {
      dict incr sums "$corner all n"
      dict set sums "$corner all t" [expr {[dict exists $sums "$corner all t"] ? [dict get $sums "$corner all t"] + $time : $time}]
      if {$band} {
        dict incr sums "$corner band n"
        dict set sums "$corner band t" [expr {[dict exists $sums "$corner band t"] ? [dict get $sums "$corner band t"] + $time : $time}]
      }
    }
  }
  set offsets {}
  foreach corner {slow fast} {
    set band [expr {[dict get $sums "$corner band t"] / [dict get $sums "$corner band n"]}]
    set mean [expr {[dict get $sums "$corner all t"] / [dict get $sums "$corner all n"]}]
    dict set offsets $corner [expr {($band - $mean) * 1e12}]
  }
  return $offsets
}
proc ::band_error {offsets} {
  return [expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2.0}]
}

# Each level of the feed chain with none, one or two delay buffers in front of the south buffer is
# tried, and the setting nearest the mean is built.
set south_input [$south findITerm A]
proc ::feed_trunk {input feed count master x y} {
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [::clock_buffer clk_north_delay_$index $master $feed $x $y]
    lappend buffers $buffer
    set feed [[$buffer findITerm Y] getNet]
  }
  $input disconnect
  $input connect $feed
  return $buffers
}
proc ::unfeed_trunk {buffers} {
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect [[$buffer findITerm A] getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}
set delay_x [expr {$crossing_x - $half_width}]
set delay_y [expr {$row_bottom - 4 * $dbu}]
set best {}
set best_error inf
for {set level 0} {$level < [llength $chain]} {incr level} {
  for {set count 0} {$count < 3} {incr count} {
    set buffers [::feed_trunk $south_input [lindex $chain $level] $count $delay_master $delay_x $delay_y]
    set offsets [::band_offsets $row_top]
    set error [::band_error $offsets]
    utl::info FLW 1006 [format "north trunk fed from %s through %d delay buffers: band against mean %+.1f ps slow, %+.1f ps fast" \
      [[lindex $chain $level] getName] $count [dict get $offsets slow] [dict get $offsets fast]]
    if {abs($error) < abs($best_error)} {
      set best [list $level $count]
      set best_error $error
    }
    ::unfeed_trunk $buffers
  }
}
lassign $best best_level best_count
set delays [::feed_trunk $south_input [lindex $chain $best_level] $best_count $delay_master $delay_x $delay_y]
foreach buffer $delays {
  lappend ::trunk_nets [[[$buffer findITerm Y] getNet] getName]
}
global_connect
detailed_placement
set offsets [::band_offsets $row_top]
utl::info FLW 1007 [format "north trunk fed from %s through %d delay buffers: band against mean %+.1f ps slow, %+.1f ps fast" \
  [[lindex $chain $best_level] getName] [llength $delays] [dict get $offsets slow] [dict get $offsets fast]]

# The trunk's column, for the layout picture.
set output [open $::env(REPORTS_DIR)/north_trunk.txt w]
puts $output [format "%.3f %.3f %.3f %.3f" [expr {($crossing_x - $dbu) / $dbu}] \
  [expr {($row_bottom - 1.08 * $dbu) / $dbu}] [expr {($crossing_x + $dbu) / $dbu}] \
  [expr {($channel_top + 1.08 * $dbu) / $dbu}]]
close $output
