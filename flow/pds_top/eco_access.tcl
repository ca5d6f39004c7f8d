# ACCESS AROUND NEW CELLS
# A new or moved cell can take the router's access to a pin of its neighbour, whose net keeps its old
# wires, and the router then stops on that pin (DRT-1231, u_pkt.skid_data[3]/SE beside the hold buffers of
# the first release 1.2 run). Just before routing, the nets of every cell within a micron of a changed one
# lose their wires too; their guides from the global route stay, since those cells have not moved.
rename ::detailed_route ::eco_detailed_route
proc ::detailed_route {args} {
  set block [ord::get_db_block]
  set halo [expr {[$block getDbUnitsPerMicron] * 1.0}]
  set boxes {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $::before [$inst getName]] || [dict get $::before [$inst getName]] ne $now} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
  }
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area left bottom right top
      if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 966 "[dict size $nets] more nets beside [llength $boxes] changed cells to route again"
  uplevel 1 [list ::eco_detailed_route {*}$args]
}
