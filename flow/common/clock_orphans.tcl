# CLOCK PINS LEFT OPEN BY THE TREE BUILDER
# On the sequencer the tree builder left the CLK pin of one clock gate (u_control.u_core.file_row[24]) with
# no net, so 32 registers had no clock. Such a pin is put on a net of the tree: a gate's on the net of the
# nearest other gate, since on a free-running leaf its registers were clocked 99 ps late for the scan hops
# into them, and a flop's on the nearest leaf of the free-running tree. Returns the nets that gained a pin.

proc ::orphan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A net is free-running when buffers alone lead from it up to a port.
proc ::orphan_free_running {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [::orphan_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc ::reconnect_clock_orphans {} {
  set block [ord::get_db_block]
  set orphans {}
  # The memories' clock gates are off the clock net on purpose until cts_attach.tcl taps them.
  set tapped_later {}
  if {[info exists ::macro_gates]} {
    foreach entry $::macro_gates {
      lappend tapped_later [[lindex $entry 0] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]] || [$inst getName] in $tapped_later} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
      lappend orphans $clock
    }
  }
  if {[llength $orphans] == 0} {
    return {}
  }

  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [::orphan_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops > 0 && [::orphan_free_running $net]} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 958 "[llength $orphans] clock pins have no net and no free-running leaf net was found"
  }

  # A clock gate joins the net of the nearest clock gate that has one, which the tree builder balanced
  # with its siblings; a flop joins the nearest free-running leaf.
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend gates [list [[$inst findITerm CLK] getNet] {*}[$inst getLocation]]
    }
  }

  set touched {}
  foreach iterm $orphans {
    lassign [[$iterm getInst] getLocation] x y
    set candidates [expr {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] && [llength $gates] > 0 ? $gates : $leaves}]
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $candidates {
      list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
    }]] 0 1]
    # The clock gates are kept from resizing, and odb refuses to connect a kept instance or net.
    set inst [$iterm getInst]
    set kept [list [$inst isDoNotTouch] [$nearest isDoNotTouch]]
    $inst setDoNotTouch 0
    $nearest setDoNotTouch 0
    $iterm connect $nearest
    $inst setDoNotTouch [lindex $kept 0]
    $nearest setDoNotTouch [lindex $kept 1]
    lappend touched $nearest
    utl::warn FLW 957 "[[$iterm getInst] getName]/CLK had no net; put on [$nearest getName]"
  }
  return [lsort -unique $touched]
}
