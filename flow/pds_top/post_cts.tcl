source flow/common/route_summary.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# SCAN CHAIN ENDS
source flow/pds_top/scan_ends.tcl
estimate_parasitics -placement

# INSERTION DELAYS
# INSERTION_<level> lists the partition's mean clock arrival at its registers (ps) for ss, tt and ff, as
# its views were written with it.
set ::insertion {}
foreach iterm $::partition_clock_pins {
  set level [[[$iterm getInst] getMaster] getName]
  set figures [dict create {*}$::env(INSERTION_$level)]
  dict set ::insertion [[$iterm getInst] getName] slow [dict get $figures ss]
  dict set ::insertion [[$iterm getInst] getName] fast [dict get $figures ff]
}

source flow/common/clock_nets.tcl

# A buffer between a net and the given loads, next to the first of them.
proc ::delay_before {name master net loads} {
  set box [[lindex $loads 0] getBBox]
  set buffer [::clock_buffer $name $master $net [$box xMin] [$box yMin]]
  set output [[$buffer findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $buffer
}

proc ::pin_arrival {iterm corner} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Pin arrival less the registers' mean less the insertion: 0 when the partition's registers see the
# top's mean edge, positive when they are late. The trunk is tuned on the mean of both corners, because
# buffers and the partitions' trees don't scale alike from the slow corner to the fast one.
proc ::boundary_error {iterm corner} {
  set name [[$iterm getInst] getName]
  return [expr {[::pin_arrival $iterm $corner] + [dict get $::insertion $name $corner] - $::mean($corner)}]
}

proc ::corner_error {iterm} {
  return [expr {([::boundary_error $iterm slow] + [::boundary_error $iterm fast]) / 2.0}]
}

# Parasitics, timing and the registers' mean arrival at each corner after an edit.
proc ::refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set ::mean($corner) [mean_clock_arrival clk $corner]
  }
}

# PARTITION TRUNK
# From a root buffer at the clock pin, partitions whose clock pin is far from it are reached through a
# buffer under the middle of their row and one for each half of the row; each partition pin has its own
# driver right outside the macro.
set port [$block findBTerm clk]
set port_net [$port getNet]
set register_tree_inputs [$port_net getITerms]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set root [::clock_buffer clk_trunk_root $trunk_master $port_net $port_x [expr {[$core yMin] + 2 * $dbu}]]
set root_net [[$root findITerm Y] getNet]

set far {}
set near {}
foreach iterm $::partition_clock_pins {
  set box [$iterm getBBox]
  if {[$box yMin] - [$port_box yMax] > 50 * $dbu} {
    lappend far $iterm
  } else {
    lappend near $iterm
  }
}
set drivers {}
foreach iterm $near {
  set box [$iterm getBBox]
  set name [[$iterm getInst] getName]
  set driver [::clock_buffer clk_trunk_$name $trunk_master $root_net [$box xMin] [expr {[$box yMin] - 3 * $dbu}]]
  $iterm connect [[$driver findITerm Y] getNet]
  dict set drivers $name $driver
}
if {[llength $far] > 0} {
  set row_y [tcl::mathfunc::min {*}[lmap iterm $far {expr {[[$iterm getBBox] yMin]}}]]
  set north [::clock_buffer clk_trunk_north $trunk_master $root_net $port_x [expr {$row_y - 4 * $dbu}]]
  set north_net [[$north findITerm Y] getNet]
  foreach side {west east} {
    set group {}
    foreach iterm $far {
      if {($side eq "west") == ([[$iterm getBBox] xMin] < $port_x)} {
        lappend group $iterm
      }
    }
    if {[llength $group] == 0} {
      continue
    }
    set group_x [expr {[tcl::mathop::+ {*}[lmap iterm $group {expr {[[$iterm getBBox] xMin]}}]] / [llength $group]}]
    set half [::clock_buffer clk_trunk_$side $trunk_master $north_net $group_x [expr {$row_y - 4 * $dbu}]]
    foreach iterm $group {
      set box [$iterm getBBox]
      set name [[$iterm getInst] getName]
      set driver [::clock_buffer clk_trunk_$name $trunk_master [[$half findITerm Y] getNet] [$box xMin] \
        [expr {[$box yMin] - 3 * $dbu}]]
      $iterm connect [[$driver findITerm Y] getNet]
      dict set drivers $name $driver
    }
  }
}
::refresh

# REGISTER TREE DELAY
# The top's registers must see the edge as late as the partitions' registers do, so the tree that the
# builder made is moved behind a chain of buffers until no partition is late.
set chain 0
set chain_loads $register_tree_inputs
while {$chain < 40} {
  set worst [tcl::mathfunc::max {*}[lmap iterm $::partition_clock_pins {::corner_error $iterm}]]
  if {$worst <= 0} {
    break
  }
  set buffer [::delay_before clk_tree_delay_$chain $delay_master $port_net $chain_loads]
  set chain_loads [list [$buffer findITerm A]]
  incr chain
  ::refresh
}
utl::info FLW 973 "$chain buffers in front of the register tree"

# PARTITION BRANCH DELAY
# Each partition that is now early gets buffers in front of its driver while that brings it nearer.
foreach iterm $::partition_clock_pins {
  set name [[$iterm getInst] getName]
  set driver [dict get $drivers $name]
  set added 0
  while {$added < 40} {
    set before [::corner_error $iterm]
    set input [$driver findITerm A]
    set buffer [::delay_before clk_branch_delay_${name}_$added $delay_master [$input getNet] [list $input]]
    ::refresh
    set after [::corner_error $iterm]
    if {abs($after) >= abs($before)} {
      set feed [[$buffer findITerm A] getNet]
      $input disconnect
      $input connect $feed
      set spare [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $spare
      ::refresh
      break
    }
    incr added
  }
  utl::info FLW 974 "$name: $added delay buffers in its clock branch"
}

# PORT REGISTERS
# The aim is 30 ps, which leaves room for the routed wires. Registers of the sensor's clock have a mean of
# their own and are not moved.
source flow/common/port_registers.tcl
set port_skip {^(scan_en|clk|sensor_clk)$}
::set_port_registers 30.0 $port_skip
::refresh

# LEAF WIRES
# The tree builder left u_reset.slice_stage2[0], which stands by slice 0, on a branch of its own whose
# wire repeater was 96.8 um away: 164.1 ps of clock-pin slew at TT on route-7. Registers far from their
# leaf get a nearer leaf or a copy of theirs, after the port registers are set.
source flow/common/clock_leaves.tcl
::move_far_sinks 20
::refresh
set spread {}
foreach iterm [::port_register_clock_pins $port_skip] {
  if {![catch {::pin_arrival $iterm slow} arrival]} {
    lappend spread [expr {$arrival - $::mean(slow)}]
  }
}
utl::info FLW 979 [format "port registers after the leaf wires: slow-corner offsets %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# BOUNDARY ARRIVALS
set output [open $::env(REPORTS_DIR)/4_partition_clock.txt w]
foreach corner {slow fast} {
  set mean $::mean($corner)
  foreach iterm $::partition_clock_pins {
    set name [[$iterm getInst] getName]
    set line [format "%-5s %-9s pin %6.1f insertion %6.1f registers %6.1f top mean %6.1f offset %6.1f" $corner $name \
      [::pin_arrival $iterm $corner] [dict get $::insertion $name $corner] \
      [expr {[::pin_arrival $iterm $corner] + [dict get $::insertion $name $corner]}] $mean \
      [::boundary_error $iterm $corner]]
    puts $output $line
    utl::info FLW 975 $line
  }
}
close $output

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::stage_summary 4_tree

# TIMING REPAIR
source flow/common/cts_hold.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::stage_summary 4_cts
