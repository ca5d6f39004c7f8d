# Times a placed pds_top database with ideal clocks at SS, as the flow's floorplan and placement stages do,
# and prints the worst setup path into a partition, the worst path out of one, the setup totals and the
# database's cells by threshold voltage. Written to trace the placement repair of release 1.2 (the run
# record "Hand-off views: the release run").
#   DB=.../3_3_place_gp.odb SDC=.../2_floorplan.sdc VIEWS=build/views openroad -exit scripts/ideal_clock_probe.tcl
foreach name {DB SDC VIEWS} {
  if {![info exists ::env($name)]} { puts "IDEAL PROBE FAIL: $name is not set"; exit 1 }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
lappend libraries views/thermal_sensor_ss.lib $::env(VIEWS)/pds_slice_ss.lib $::env(VIEWS)/pds_seq_ss.lib
foreach path [concat $libraries [list $::env(DB) $::env(SDC)]] {
  if {![file readable $path]} { puts "IDEAL PROBE FAIL: $path can't be read"; exit 1 }
}
foreach path $libraries { read_liberty $path }
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"] -digits 1
report_tns -digits 1
report_wns -digits 1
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
