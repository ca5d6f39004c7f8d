source flow/common/route_summary.tcl

source flow/common/clock_nets.tcl

# Taps for a macro buffer near a leaf buffer of the tree: the leaf's own net, read at its output, then
# each net from the one that feeds it up to the clock port's net, read at the tree buffer it feeds.
proc ::feed_chain {leaf} {
  set chain [list [list [[$leaf findITerm Y] getNet] [$leaf getName]/Y]]
  set buffer $leaf
  while {$buffer ne "NULL" && [regexp {^BUF} [[$buffer getMaster] getName]]} {
    lappend chain [list [[$buffer findITerm A] getNet] [$buffer getName]/A]
    set buffer [::net_driver [[$buffer findITerm A] getNet]]
  }
  return $chain
}

# Latest rising clock arrival at an STA pin in one corner, in ps.
proc ::rise_arrival {pin corner} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [expr {[dict get $times [list clk $corner rise]] * 1e12}]
}

proc ::tap_arrival {link corner} {
  return [::rise_arrival [get_pins [lindex $link 1]] $corner]
}

# ARRIVALS AFTER THE TREE
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set root_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_names [get_full_name $source]
  }
}

# CLOCK PINS LEFT OPEN BY THE TREE BUILDER
# clock_tree_synthesis left one clock gate's CLK pin of the sequencer with no net (route-6), so 32
# registers had no clock at sign-off. Such a pin joins a net of the tree here, before the macro taps,
# the scan order and hold repair see the tree; the step stops if any register or gate is still open.
source flow/common/clock_orphans.tcl
::reconnect_clock_orphans
proc ::open_clock_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
        lappend open [$inst getName]
      }
    }
  }
  return $open
}

# MEMORY CLOCK GATES ON THE REGISTER TREE
# The free-running part of the tree is what the clock port reaches through buffers alone. Each memory's
# clock gate (taken off the clock net by cts_detach.tcl) moves beside its macro's clock pins and is first
# fed from the net that feeds the nearest leaf buffer of that part that clocks registers, so that no other
# clock gate lies in its path. The gate drives a buffer of the tree's own kind beside the pins, and the
# buffer drives the macro's clock pins: the gate alone would drive them with an edge past the clock-pin
# slew limit. The two pins load that buffer like a hundred flops, which costs about two tree levels.
set dbu [$block getDbUnitsPerMicron]
# The slice's north trunk (flow/pds_slice/north_trunk.tcl) and what hangs below it are no tap: the gates
# stay off the trunk.
set trunk_nets [expr {[info exists ::trunk_nets] ? $::trunk_nets : {}}]
set leaves {}
foreach root_name $root_names {
  set pending [list [[$block findBTerm $root_name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && [$next getName] ni $trunk_nets} {
          lappend pending $next
        }
      } elseif {![regexp {^ICG} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    set driver [::net_driver $net]
    if {$sinks > 0 && $driver ne "NULL"} {
      lappend leaves $driver
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 951 "no leaf buffer of the clock tree to tap the memory clock gates on"
}

set macro_buffers {}
set count 0
foreach entry $::macro_gates {
  lassign $entry gate clock_net pins
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest NULL
  set nearest_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $leaf
    }
  }
  set chain [::feed_chain $nearest]

  # the gate's clock pin on the tap, the gate beside the pins
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  [$gate findITerm CLK] connect [lindex $chain 1 0]
  set gate_master [$gate getMaster]
  $gate setLocation [expr {$pin_x - [$gate_master getWidth] - [[$nearest getMaster] getWidth]}] $pin_y
  $gate setPlacementStatus PLACED

  # the buffer after the gate drives the macro's clock pins
  set master [$nearest getMaster]
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  $gate setDoNotTouch $kept
  set macro [[lindex $pins 0] getInst]
  set pin [::sta_pin_of [lindex $pins 0]]
  lappend macro_buffers [list $macro $gate $chain $pin $buffer]
  incr count
}
global_connect
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK ARRIVAL
# Each memory's gate moves along its chain to the net whose arrival, plus the gate's and the buffer's
# delay, comes nearest to the registers' mean arrival at the slow corner less MACRO_CLOCK_ADVANCE. The
# wire to the new tap changes that delay, so the choice is made again from the new arrival, three times
# at most.
set target [expr {[mean_clock_arrival clk slow] - $::env(MACRO_CLOCK_ADVANCE)}]
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach entry $macro_buffers {
    lassign $entry macro gate chain pin buffer
    set feed [[$gate findITerm CLK] getNet]
    set current [lsearch -index 0 $chain $feed]
    set offset [expr {[::rise_arrival $pin slow] - [::tap_arrival [lindex $chain $current] slow]}]
    set best $current
    set best_error inf
    for {set level 0} {$level < [llength $chain]} {incr level} {
      set error [expr {abs([::tap_arrival [lindex $chain $level] slow] + $offset - $target)}]
      if {$error < $best_error} {
        set best $level
        set best_error $error
      }
    }
    if {$best != $current} {
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      set input [$gate findITerm CLK]
      $input disconnect
      $input connect [lindex $chain $best 0]
      $gate setDoNotTouch $kept
      incr moved
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  if {$moved == 0} {
    break
  }
}
foreach entry $macro_buffers {
  lassign $entry macro gate chain pin buffer
  set line "[$macro getName] clocked by [$gate getName] ([[$gate getMaster] getName]) and [$buffer getName] from [[[$gate findITerm CLK] getNet] getName]:"
  foreach corner {slow fast} {
    set gate_clock [::sta_pin_of [$gate findITerm CLK]]
    append line [format " %s %.1f ps (gate %.1f, registers %.1f)" $corner [::rise_arrival $pin $corner] \
      [::rise_arrival $gate_clock $corner] [mean_clock_arrival clk $corner]]
  }
  utl::info FLW 952 $line
}

# SCAN CHAIN ORDER AND SCAN OUTPUT BUFFERS
source flow/common/scan_reorder.tcl

# SCAN INPUT BUFFERS
# The chains were stitched after the flow had buffered the ports, so each scan_in drives its first scan
# flop straight from the pin. Hold repair made no progress on those paths, so each gets a port buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set output [odb::dbNet_create $block "port_net_$name"]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 "[$bterm getName] buffered by [$buffer getName]"
}
global_connect
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again before timing repair.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::stage_summary 4_tree

# TIMING REPAIR
# Hold with HOLD_SLACK_MARGIN, because flat timing at the top reads a block's hold a few ps worse than
# the block alone. Most endpoints are delayed first by cts_hold.tcl; repair_timing then takes setup at
# the slow corner and what is left of hold.
source flow/common/cts_hold.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
set open [::open_clock_pins]
if {[llength $open] > 0} {
  utl::error FLW 959 "[llength $open] clock pins without a net after the tree step: [lrange $open 0 9]"
}
estimate_parasitics -placement
::stage_summary 4_cts
