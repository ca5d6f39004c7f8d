# ROUTER RETRIES
# With the old wires standing, the router can find no access point on a pin that the repair never touched
# and stop (DRT-1231, u_pkt.skid_data[3]/SE on the first release 1.2 run), or end with violations against
# wires that it keeps (6 markers between a port-register delay buffer's net and a tree net on the second).
# The nets around such a pin, or the nets of every marker and of the cells around it, then lose their wires,
# keeping their guides, and the router runs again, up to four times.
# The signal and clock nets of every cell that overlaps an area, in database units.
proc ::nets_in {block area} {
  lassign $area left bottom right top
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

rename ::detailed_route ::eco_detailed_route
proc ::detailed_route {args} {
  set block [ord::get_db_block]
  set halo [$block getDbUnitsPerMicron]
  set markers [lindex $args [expr {[lsearch $args -output_drc] + 1}]]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::eco_detailed_route {*}$args]} message]
    set log [utl::teeStringEnd]
    set nets {}
    if {$failed} {
      if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
        error $message
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$message: no cell $name"
      }
      set box [$inst getBBox]
      set nets [nets_in $block [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
      set reason "stopped on $name/$pin without an access point"
    } else {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "no violation count in the router's output"
      }
      if {[lindex $counts end] == 0} {
        return
      }
      # The markers' own nets, and those of every cell within a micron a round of each marker.
      set channel [open $markers]
      set text [read $channel]
      close $channel
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "no net $name in $markers"
        }
        dict set nets $name $net
      }
      set reach [expr {$halo * $attempt}]
      foreach {match left bottom right top} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set box [list [expr {$left * $halo - $reach}] [expr {$bottom * $halo - $reach}] \
          [expr {$right * $halo + $reach}] [expr {$top * $halo + $reach}]]
        dict for {name net} [nets_in $block $box] {
          dict set nets $name $net
        }
      }
      set reason "ended with [lindex $counts end] violations"
    }
    set count 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    if {$count == 0} {
      error "the router $reason, and no net around it has wires to take out"
    }
    utl::warn FLW 966 "router $reason: $count nets routed again"
  }
  error "the router did not finish clean in 4 runs"
}
