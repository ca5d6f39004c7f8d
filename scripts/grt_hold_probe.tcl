# Run from the project root, once for each build folder and corner (ff by default):
#   FLOW_HOME=/opt/orfs/flow LEVEL=pds_slice WORK=FOLDER CORNER=ff \
#     openroad -no_init -no_splash -threads 4 -exit scripts/grt_hold_probe.tcl
# The global-route database is changed in memory only and never written.

source flow/common/load_level.tcl
source flow/common/macro_gates.tcl
source /opt/signoff/sdc.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set logs $::work/$::level/logs/asap7/$::level/base
set reports $::work/$::level/reports/asap7/$::level/base

proc fail {message} {
  puts "FAIL grt hold probe $::work: $message"
  exit 1
}

proc line {args} {
  puts "GRT HOLD [join $args]"
}

# INPUTS
foreach path [list $::results/4_cts.odb $::results/5_1_grt.odb $::results/5_1_grt.sdc \
    $logs/5_1_grt.log $reports/4_cts_timing.txt $reports/5_1_grt_timing.txt] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
set margin [exec make -s --no-print-directory -f flow/print.mk CONFIG=flow/$::level/config.mk VAR=HOLD_SLACK_MARGIN]
if {![string is double -strict $margin]} {
  fail "no HOLD_SLACK_MARGIN in flow/$::level/config.mk"
}

# REPORT LINES
foreach stage {4_cts 5_1_grt} {
  set file [open $reports/${stage}_timing.txt]
  foreach text [split [string trim [read $file]] \n] {
    line report: $text
  }
  close $file
}
set file [open $logs/5_1_grt.log]
set log [read $file]
close $file
set repair [string range $log [string first "repair_timing" $log] end]
foreach pattern {{\[INFO RSZ-0046\][^\n]*} {\n *0 \|[^\n]*} {\[INFO RSZ-0032\][^\n]*}} {
  if {![regexp $pattern $repair text]} {
    fail "no line '$pattern' after repair_timing in $logs/5_1_grt.log"
  }
  line log: [string trim $text]
}

# DATABASE AND CONSTRAINTS
# The stage's own SDC, as the repair at global route read it. Its port delays count from the register that
# the tree step found nearest the mean arrival, written out by name.
::read_corner $corner
read_db $::results/5_1_grt.odb
read_sdc $::results/5_1_grt.sdc
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
set file [open $::results/5_1_grt.sdc]
set sdc [read $file]
close $file
if {![regexp {set_input_delay [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc -> reference_name]} {
  fail "no input delay with a reference pin in $::results/5_1_grt.sdc"
}
set reference [get_pins $reference_name]
set block [ord::get_db_block]

# HOLD BUFFERS OF THE REPAIR AT GLOBAL ROUTE
# repair_timing names its buffers holdN, and those of the repair at global route are the ones that the
# tree database does not hold.
set tree [odb::dbDatabase_create]
odb::read_db $tree $::results/4_cts.odb
set tree_buffers [dict create]
foreach inst [[[$tree getChip] getBlock] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set tree_buffers [$inst getName] 1
  }
}
odb::dbDatabase_destroy $tree
set route_buffers {}
set endpoint_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && ![dict exists $tree_buffers [$inst getName]]} {
    lappend route_buffers $inst
  } elseif {[regexp {^endpoint_hold_[0-9]+$} [$inst getName]]} {
    incr endpoint_buffers
  }
}
if {[llength $route_buffers] == 0} {
  fail "no hold buffers of the repair at global route in $::results/5_1_grt.odb"
}
line "hold buffers: tree step $endpoint_buffers in front of endpoints and [dict size $tree_buffers] by repair_timing,\
  global route [llength $route_buffers]"

# The loads that a buffer delays, past any further buffers of the same repair.
proc delayed_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[lsearch -exact $::route_buffers [$iterm getInst]] >= 0} {
      lappend loads {*}[delayed_loads [$iterm getInst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set buffer_loads [dict create]
foreach inst $route_buffers {
  dict set buffer_loads [$inst getName] [delayed_loads $inst]
}

# NETLIST BEFORE THE REPAIR
# Each of these buffers leaves. Its loads go back onto the net that fed it, and that net takes over the
# buffer's route guides, so that the global-route estimate still sees the wire to the loads.
foreach inst $route_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  foreach guide [$output getGuides] {
    odb::dbGuide_create $input [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -global_routing

# QUERIES
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1 || [sta::sta_to_db_pin $pin] ne $iterm} {
    fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  set pin_name [get_property $pin lib_pin_name]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return "macro input"
  } elseif {$pin_name eq "SI"} {
    return "scan input"
  } elseif {$pin_name eq "D" && [[get_property $path startpoint] is_top_level_port]} {
    return "data from port"
  } elseif {$pin_name eq "D"} {
    return "data from register"
  }
  return "other $pin_name"
}

proc arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[lindex [dict get $times clk] 1] * 1e12}]
}

proc register_group {name} {
  if {[regexp {^(u_wq\.g_[a-z_]+\[[0-9]+\])} $name -> group]} {
    return $group
  }
  return [lindex [split $name .] 0]
}

# The net two levels below the clock port on a register's clock path, which names its branch of the tree.
proc register_branch {inst} {
  set nets {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    lappend nets [$net getName]
    set iterm NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set cell [$driver getInst]
        set iterm [$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]]
      }
    }
  }
  return [lindex $nets end-2]
}

proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -digits 2 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> value]} {
    fail "no wire capacitance for [$net getName]"
  }
  return $value
}

# HOLD BUFFERS BY ENDPOINT CLASS
# Each buffer counts once, for the endpoint of the worst hold path through the loads that it delays.
set buffer_classes [dict create]
set buffer_endpoints [dict create]
dict for {name loads} $buffer_loads {
  set path [lindex [find_timing_paths -path_delay min -through [lmap iterm $loads {sta_pin $iterm}]] 0]
  set class [endpoint_class $path]
  dict incr buffer_classes $class
  dict set buffer_endpoints $class [get_full_name [get_property $path endpoint]] 1
}
dict for {class count} $buffer_classes {
  set endpoints [dict size [dict get $buffer_endpoints $class]]
  line "buffers at global route by endpoint class: $class $count, for $endpoints worst endpoints"
}

# FIGURES UNDER ONE ESTIMATE
proc estimate_figures {} {
  global margin reference block
  set figures [dict create]
  lassign [::clock_arrival::measure clk] name pins means
  if {[dict size $means] == 0} {
    fail "no register clock arrivals"
  }
  set mean [expr {[lindex $means 1] * 1e12}]
  dict set figures mean $mean
  dict set figures reference [expr {[arrival $reference] - $mean}]
  dict set figures nearest [get_full_name [lindex [at_mean_arrival clk] end]]

  # register groups and branches, and the band of registers north of the macro row
  set row_top -inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  set groups [dict create]
  dict for {pin times} $pins {
    set offset [expr {[lindex $times 1] * 1e12 - $mean}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict lappend groups "group [register_group [get_full_name [$pin instance]]]" $offset
    dict lappend groups "branch [register_branch $inst]" $offset
    if {[lindex [$inst getLocation] 1] > $row_top} {
      dict lappend groups "band north of the macro row" $offset
    }
  }
  dict for {group offsets} $groups {
    dict set figures group $group [list [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }

  # memory clock pins and their gates
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm wclk]
    set gate [::macro_gate_driver [$iterm getNet]]
    set gate_offset none
    if {$gate ne "NULL"} {
      set gate_offset [format %+.1f [expr {[arrival [sta_pin [$gate findITerm CLK]]] - $mean}]]
    }
    dict set figures macro [$inst getName] [list [expr {[arrival [sta_pin $iterm]] - $mean}] $gate_offset]
  }

  # nets of the buffer tree from the clock port
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set latest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set latest [expr {max($latest, [arrival [sta_pin $iterm]])}]
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    dict set figures tree [$net getName] [list [wire_capacitance $net] $latest]
  }

  # hold slack of every endpoint under the margin, by class
  set slacks [dict create]
  dict set figures worst [list none $margin none]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    dict lappend slacks [endpoint_class $path] $slack
    if {$slack < [lindex [dict get $figures worst] 1]} {
      dict set figures worst [list [get_full_name [get_property $path endpoint]] $slack \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  dict set figures slacks $slacks
  return $figures
}

# ESTIMATES
# The tree step's estimate reads clock wire on M5.
set figures [dict create]
dict set figures global [estimate_figures]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
dict set figures placement [estimate_figures]

# RESULT LINES
# Arrivals in ps at the corner, and for groups, branches and pins against the registers' mean arrival.
foreach estimate {placement global} {
  set this [dict get $figures $estimate]
  line [format "%s estimate: register mean arrival %.1f, reference register %s %+.1f, nearest the mean %s" \
    $estimate [dict get $this mean] $reference_name [dict get $this reference] [dict get $this nearest]]
  lassign [dict get $this worst] endpoint slack start
  if {$endpoint ne "none"} {
    line [format "%s estimate: worst hold %.1f at %s from %s" $estimate $slack $endpoint $start]
  }
}
foreach group [lsort [dict keys [dict get $figures global group]]] {
  set text [format "register %-36s" $group]
  foreach estimate {placement global} {
    lassign [dict get $figures $estimate group $group] count average low high
    append text [format " | %s n %d mean %+.1f range %+.1f %+.1f" $estimate $count $average $low $high]
  }
  line $text
}
foreach macro [lsort [dict keys [dict get $figures global macro]]] {
  set text [format "memory %-40s" $macro]
  foreach estimate {placement global} {
    lassign [dict get $figures $estimate macro $macro] pin gate
    append text [format " | %s clock pin %+.1f gate %s" $estimate $pin $gate]
  }
  line $text
}

# Tree nets with more than 4 fF of wire, with the extent of their global route against that of their pins.
foreach net [dict keys [dict get $figures global tree]] {
  lassign [dict get $figures placement tree $net] placement_wire placement_latest
  lassign [dict get $figures global tree $net] global_wire global_latest
  if {max($placement_wire, $global_wire) < 4.0} {
    continue
  }
  set db_net [$block findNet $net]
  set xs {}
  set ys {}
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set pins [$db_net getTermBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set route_width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set route_height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  line [format "tree net %-32s wire %6.2f to %6.2f fF, latest sink %6.1f to %6.1f, route %.0f x %.0f um over pins %.0f x %.0f um" \
    $net $placement_wire $global_wire $placement_latest $global_latest $route_width $route_height \
    [expr {[$pins dx] / $dbu}] [expr {[$pins dy] / $dbu}]]
}

# Endpoints under the margin before the repair, by class and slack.
set bins {-1e9 -30 -20 -10 0}
foreach estimate {placement global} {
  set total 0
  set negative 0.0
  dict for {class values} [dict get $figures $estimate slacks] {
    set counts {}
    foreach low $bins high [concat [lrange $bins 1 end] $margin] {
      lappend counts [llength [lmap value $values {expr {$value >= $low && $value < $high ? 1 : [continue]}}]]
    }
    line [format "%s estimate: %-20s under margin %4d: below -30 %d, -30 to -20 %d, -20 to -10 %d, -10 to 0 %d, 0 to %s %d" \
      $estimate $class [llength $values] {*}[lrange $counts 0 3] $margin [lindex $counts 4]]
    incr total [llength $values]
    foreach value $values {
      set negative [expr {$negative + min($value, 0.0)}]
    }
  }
  line [format "%s estimate: endpoints under the %s ps margin %d, negative slack total %.1f" $estimate $margin $total $negative]
}
