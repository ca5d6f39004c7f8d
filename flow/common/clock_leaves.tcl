# LEAF WIRES
# The tree builder hangs some registers on a leaf buffer far from them (up to 69 um on the slice's write-
# queue heads), and their clock pins then break the 60 ps slew limit at TT once routed (108.4 ps on
# signoff-5). A register farther than the reach from its leaf buffer moves to the nearest buffer at the
# same depth of the same tree, whose edge arrives within a few ps of the first one's. Where that tree has
# no nearer leaf (a gated write-queue entry with one bit placed apart), the far registers get a copy of
# their leaf buffer beside them, fed from the same net.

source flow/common/clock_nets.tcl

# The net where the buffers above a leaf end (a port's or a clock gate's output), and their count.
proc ::leaf_tree {buffer} {
  set depth 0
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL" && $depth < 64} {
    set driver [::net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    incr depth
    set net [[$driver findITerm A] getNet]
  }
  return [list [expr {$net eq "NULL" ? "" : [$net getName]}] $depth]
}

proc ::move_far_sinks {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [::net_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set flops [lmap iterm [$net getITerms] {
      expr {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {[llength $flops] == 0} {
      continue
    }
    set key [::leaf_tree $driver]
    dict lappend groups $key $driver
    foreach iterm $flops {
      lappend sinks [list $iterm $driver $key]
    }
  }

  set moved 0
  set worst_before 0.0
  set stranded {}
  foreach entry $sinks {
    lassign $entry iterm driver key
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    set worst_before [expr {max($worst_before, $distance)}]
    if {$distance <= $reach} {
      continue
    }
    set best $driver
    set best_distance $distance
    foreach other [dict get $groups $key] {
      lassign [$other getLocation] other_x other_y
      set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($dbu)}]
      if {$other_distance < $best_distance - 5.0} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq $driver} {
      dict lappend stranded $driver $iterm
      continue
    }
    set net [[$best findITerm Y] getNet]
    set kept [list [$net isDoNotTouch] [[$iterm getNet] isDoNotTouch]]
    $net setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $kept 0]
    incr moved
    utl::info FLW 962 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [$driver getName] $distance [$best getName] $best_distance]
  }
  set copies 0
  dict for {driver iterms} $stranded {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set name [$driver getName]_far
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $net
    $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    foreach iterm $iterms {
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
    utl::info FLW 964 "[llength $iterms] registers of [$driver getName] moved to a copy beside them, $name"
  }
  if {$copies > 0} {
    global_connect
    detailed_placement
  }
  utl::info FLW 963 [format "%d registers moved to a nearer leaf, %d leaf buffers copied; the farthest stood %.1f um from its leaf" \
    $moved $copies $worst_before]
}
