# PINS WITHOUT ACCESS
# With the old wires standing, the router can find no access point on a pin that the repair never touched
# and stop (DRT-1231, u_pkt.skid_data[3]/SE on the first release 1.2 run). The nets of that pin's cell and
# of the cells within a micron of it then lose their wires, keeping their guides, and the router runs
# again, up to four times.
rename ::detailed_route ::eco_detailed_route
proc ::detailed_route {args} {
  set block [ord::get_db_block]
  set halo [$block getDbUnitsPerMicron]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::eco_detailed_route {*}$args]} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> name pin]} {
      error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$message: no cell $name"
    }
    set box [$inst getBBox]
    set nets {}
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $halo || [$near xMin] > [$box xMax] + $halo ||
          [$near yMax] < [$box yMin] - $halo || [$near yMin] > [$box yMax] + $halo} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {net_name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 966 "router stopped on $name/$pin without an access point: [dict size $nets] nets around it routed again"
  }
  error "the router stopped on pins without an access point 4 times"
}
