# The macro row's channel nearest the clock port, where the north band's clock trunk crosses the row:
# a dict of its centre x, width, the channel's bottom and top, and the top of the whole row (DBU).
proc ::north_crossing {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  set row_top -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      set row_top [expr {max($row_top, [$box yMax])}]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set port_box [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set crossing {}
  foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap < 3 * $dbu} {
      continue
    }
    set centre [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    if {$crossing eq {} || abs($centre - $port_x) < abs([dict get $crossing x] - $port_x)} {
      set crossing [dict create x $centre gap $gap bottom [expr {min([lindex $west 2], [lindex $east 2])}] \
        top [expr {max([lindex $west 3], [lindex $east 3])}] row_top $row_top]
    }
  }
  if {$crossing eq {}} {
    utl::error FLW 1001 "no channel of 3 um or more in the macro row for the north trunk"
  }
  return $crossing
}

# The trunk's two buffer sites at the channel's mouths, four rows deep and 2 um wide, clear of the end
# caps at the edges of the channel's rows.
proc ::north_crossing_sites {crossing} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [dict get $crossing x]
  set west [expr {$x - $dbu}]
  set east [expr {$x + $dbu}]
  set depth [expr {round(1.08 * $dbu)}]
  return [list [list $west [expr {[dict get $crossing bottom] - $depth}] $east [dict get $crossing bottom]] \
    [list $west [dict get $crossing top] $east [expr {[dict get $crossing top] + $depth}]]]
}
