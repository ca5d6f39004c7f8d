# SCAN ENABLE TIMING
# scan_en from its port to every scan flop's SE pin, every clock gate's test enable and, at the top, every
# partition's scan_en pin, on one level's final database with its extracted parasitics, in one corner (CORNER),
# under the shift SDC (or SDC). Fails unless every enable is timed both ways and none has negative slack.
source flow/common/load_level.tcl
set corner $::env(CORNER)
::read_corner $corner
read_db $::results/6_final.odb
read_spef $::work/$::level/handoff/${::level}_$corner.spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${::level}_shift.sdc"}]
set_propagated_clock [all_clocks]

# ENABLE PINS
set enables [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $master] || [string match ICG* $master]} { dict set enables [get_full_name $pin] 1 }
}
foreach pin [get_pins -quiet {u_slice*/scan_en u_seq/scan_en}] {
  dict set enables [get_full_name $pin] 1
}

# PATHS FROM THE PORT
set failures {}
foreach {check side} {setup max hold min} {
  set timed 0
  set worst ""
  set worst_pin ""
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [$path_end pin]]
    if {![dict exists $enables $pin]} continue
    incr timed
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  set total [dict size $enables]
  if {$worst eq ""} {
    puts "SCAN ENABLE $::level $corner $check: 0 of $total enables timed"
    lappend failures "$check untimed"
    continue
  }
  puts [format "SCAN ENABLE %s %s %s: %d of %d enables timed, worst slack %.1f ps at %s" \
    $::level $corner $check $timed $total $worst $worst_pin]
  if {$timed < $total} { lappend failures "$check: [expr {$total - $timed}] enables untimed" }
  if {$worst < 0} { lappend failures "$check slack" }
}

if {[llength $failures]} {
  puts "SCAN ENABLE $::level $corner: FAIL ([join $failures {, }])"
  exit 1
}
puts "SCAN ENABLE $::level $corner: PASS"
