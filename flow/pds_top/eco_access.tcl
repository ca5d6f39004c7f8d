# ROUTER RETRIES
# With the old wires standing, the router can find no access point on a pin that the repair never touched
# and stop (DRT-1231, u_pkt.skid_data[3]/SE on the first release 1.2 run), or end with violations against
# wires that it keeps (6 markers between a port-register delay buffer's net and a tree net on the second).
# The nets around such a pin, or the nets of every marker, then lose their wires, keeping their guides, and
# the router runs again, up to four times.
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
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo ||
            [$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      }
      set reason "stopped on $name/$pin without an access point"
    } else {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "no violation count in the router's output"
      }
      if {[lindex $counts end] == 0} {
        return
      }
      set channel [open $markers]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "no net $name in $markers"
        }
        dict set nets $name $net
      }
      close $channel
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
