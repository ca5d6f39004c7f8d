foreach name {DB SDC VIEWS CORNER MEANS} {
  if {![info exists ::env($name)]} { puts "IDEAL PROBE FAIL: $name is not set"; exit 1 }
}
set corner $::env(CORNER)
if {$corner ni {ss tt ff}} { puts "IDEAL PROBE FAIL: CORNER $corner is not ss, tt or ff"; exit 1 }
set kit_corner [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_$release.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_220123.lib
}
lappend libraries views/thermal_sensor_$corner.lib $::env(VIEWS)/pds_slice_$corner.lib $::env(VIEWS)/pds_seq_$corner.lib
foreach path [concat $libraries [list $::env(DB) $::env(SDC)]] {
  if {![file readable $path]} { puts "IDEAL PROBE FAIL: $path can't be read"; exit 1 }
}
foreach path $libraries { read_liberty $path }
read_db $::env(DB)
read_sdc $::env(SDC)
source flow/pds_top/ideal_pins.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] -digits 1
report_tns -digits 1
report_wns -digits 1

# PARTITION REGISTERS AGAINST THE IDEAL ONES
# MEANS lists LEVEL=FILE with each partition's mean register arrival per corner. The timer's pin latency
# less its clock-tree path, read off the worst path into and out of the partition, plus the mean is where
# the partition's mean register stands: the early side for setup into it, the late side for hold.
set means [dict create]
foreach item $::env(MEANS) {
  lassign [split $item =] level path
  if {![file readable $path]} { puts "IDEAL PROBE FAIL: $path can't be read"; exit 1 }
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(ss|tt|ff)\s+(-?[0-9.]+) ps$} $line -> line_corner value]} {
      dict set means $level $line_corner $value
    } elseif {[string trim $line] ne ""} {
      puts "IDEAL PROBE FAIL: $path: unreadable line '$line'"; exit 1
    }
  }
  close $stream
}
set worst 0.0
foreach cell [get_cells -filter "ref_name == pds_slice || ref_name == pds_seq" *] {
  set name [get_full_name $cell]
  set level [get_property $cell ref_name]
  if {![dict exists $means $level $corner]} { puts "IDEAL PROBE FAIL: no mean for $level at $corner"; exit 1 }
  set offsets {}
  foreach {analysis side} {max early min late} {
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
    sta::with_output_to_variable report [list report_checks -path_delay $analysis -to $inputs -digits 2]
    set capture [string range $report [string first "data arrival time" $report] end]
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $capture -> latency] ||
        ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+macro clock tree delay} $capture -> tree]} {
      puts "IDEAL PROBE FAIL: $name: no ideal capture clock with a macro clock-tree delay in the $analysis path"
      exit 1
    }
    # A setup check subtracts the tree delay; a hold check adds it with the opposite sign.
    set tree [expr {abs($tree)}]
    set offset [expr {$latency - $tree + [dict get $means $level $corner]}]
    lappend offsets $offset
    set worst [expr {max($worst, abs($offset))}]
    puts [format "IDEAL PROBE %s %-9s %-5s pin latency %7.1f tree %7.1f mean %6.1f register offset %7.1f" \
      $corner $name $side $latency $tree [dict get $means $level $corner] $offset]
  }
}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file tail $::env(SDC)]}]
puts [format "IDEAL PROBE %s %s %s: worst partition register offset %.1f ps (bound 5 ps)" $label $corner \
  [expr {$worst <= 5.0 ? "PASS" : "FAIL"}] $worst]
set counts [dict create SL 0 L 0 R 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} continue
  incr cells
  if {[regexp {_(SL|L|R)$} $name -> flavor]} { dict incr counts $flavor }
}
puts [format "IDEAL PROBE: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $cells [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
