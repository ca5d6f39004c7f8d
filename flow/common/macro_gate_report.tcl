# MEMORY CLOCK GATE REPORT
# For each memory: its clock gate, the clock arrival at the gate and at the macro against the registers'
# mean, the gate's and the macro pin's edge, the gate enable's setup and hold slack, and the worst setup
# and hold slack into the macro and out of it. STAGE is a database of the level (5_1_grt by default,
# read with placement parasitics; 6_final is extracted), CORNER one of ss, tt and ff. Stops if a macro's
# clock pins are not on one net.

source flow/common/load_level.tcl
source flow/common/macro_gates.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_1_grt"}]
set corner $::env(CORNER)

# DATABASE AND CONSTRAINTS
::read_corner $corner
read_db $::results/$stage.odb
source $::platform/setRC.tcl
if {$stage eq "6_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/${::level}_func.sdc
set_propagated_clock [all_clocks]

proc ::latest_rise {pin} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  return [expr {[lindex [dict values $times] 0] * 1e12}]
}

proc ::worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc ::sta_cell_of {inst} {
  foreach cell [get_cells -filter "ref_name == [[$inst getMaster] getName]"] {
    if {[sta::sta_to_db_inst $cell] eq $inst} {
      return $cell
    }
  }
  utl::error FLW 942 "no timing instance for [$inst getName]"
}

# TABLE
set mean [mean_clock_arrival clk]
set block [ord::get_db_block]
set lines [list [format "%-5s mean register clock arrival %.1f ps" $corner $mean]]
lappend lines [format "%-36s %-18s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" memory gate gate_at macro_at \
  to_mean gate_slew pin_slew ena_setup ena_hold in_setup in_hold out_setup]
dict for {name pins} [::macro_clock_gates] {
  set gate [$block findInst $name]
  set macro [[lindex $pins 0] getInst]
  set gate_clock [::sta_pin_of [$gate findITerm CLK]]
  set gate_out [::sta_pin_of [$gate findITerm GCLK]]
  set enable [::sta_pin_of [$gate findITerm ENA]]
  # A read at the edge of a write sees the old row only if both clock pins switch together.
  set nets [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::error FLW 941 "[$macro getName] has its clock pins on [llength $nets] nets: $nets"
  }
  set pin_slew 0.0
  set macro_at 0.0
  foreach iterm $pins {
    set pin [::sta_pin_of $iterm]
    set macro_at [expr {max($macro_at, [::latest_rise $pin])}]
    set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
  }
  set cell [::sta_cell_of $macro]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  lappend lines [format "%-36s %-18s %8.1f %8.1f %8.1f %8.1f %8.1f %8s %8s %8s %8s %8s" \
    [string map {\\ ""} [$macro getName]] [[$gate getMaster] getName] \
    [::latest_rise $gate_clock] $macro_at [expr {$macro_at - $mean}] \
    [get_property $gate_out slew_max] $pin_slew \
    [::worst -to $enable -path_delay max] [::worst -to $enable -path_delay min] \
    [::worst -to $inputs -path_delay max] [::worst -to $inputs -path_delay min] \
    [::worst -through $outputs -path_delay max]]
}
set report $::work/checks/macro_gates/${::level}_${stage}_$corner.txt
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
