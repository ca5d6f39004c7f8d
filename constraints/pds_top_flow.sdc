source constraints/pds_top_func.sdc

# The flow leaves scan_en free, so that repair builds its buffer tree and repairs its hold to every scan
# flop and clock gate against the functional mode's minimum budget, which is the shift mode's too. Its
# setup belongs to the shift mode alone, at the shift period, where sign-off times it: in the functional
# mode scan_en is 0 (interface specification, Ports of pds_top), so no setup from it at the functional period exists.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# PARTITION CLOCK PINS WHILE THE CLOCK IS IDEAL
# With an ideal clock the timer puts each partition's clock pin early by its view's clock-tree path (the
# earliest register's for setup into the partition, the latest one's for hold), read at the transition
# that flow/pds_top/ideal_pins.tcl sets on the pin, and a latency on the pin adds to that. Each pin
# therefore gets the tree path less the partition's mean register arrival, so that the mean register
# stands level with the top's ideal registers, where the tree will put it. The figures come from
# flow/common/ideal_latency.py in the file named by IDEAL_LATENCY. set_clock_latency has no corner
# option, and the stages before the tree repair setup at the slow corner, so with both corners loaded
# the late and early figures are the slow corner's. IDEAL_LATENCY_CORNER names the one corner of a
# session that loads only that one. Once the tree is built the pins must carry no latency, because a pin
# with a latency is timed as ideal.
set partition_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == pds_slice || ref_name == pds_seq" *] -filter "lib_pin_name == clk"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[llength $partition_clock_pins]} {
    unset_clock_latency $partition_clock_pins
  }
} else {
  if {![info exists ::env(IDEAL_LATENCY)] || ![file readable $::env(IDEAL_LATENCY)]} {
    error "IDEAL_LATENCY must name the partitions' clock pin latencies while the clock is ideal"
  }
  set late_corner ss
  set early_corner ss
  if {[info exists ::env(IDEAL_LATENCY_CORNER)]} {
    set late_corner $::env(IDEAL_LATENCY_CORNER)
    set early_corner $::env(IDEAL_LATENCY_CORNER)
  }
  set latency_file [open $::env(IDEAL_LATENCY)]
  set ideal_latency [dict create]
  foreach line [split [read $latency_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) (ss|tt|ff) (-?[0-9.]+) (-?[0-9.]+) mean -?[0-9.]+$} $line -> latency_level latency_corner late early]} {
      error "$::env(IDEAL_LATENCY): unreadable line '$line'"
    }
    dict set ideal_latency $latency_level $latency_corner [list $late $early]
  }
  close $latency_file
  foreach pin $partition_clock_pins {
    set level [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $ideal_latency $level $late_corner] || ![dict exists $ideal_latency $level $early_corner]} {
      error "$::env(IDEAL_LATENCY) has no figures for $level at $late_corner and $early_corner"
    }
    set_clock_latency -max [lindex [dict get $ideal_latency $level $late_corner] 0] $pin
    set_clock_latency -min [lindex [dict get $ideal_latency $level $early_corner] 1] $pin
  }
}
