proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# SETTINGS
set session $::env(SESSION)
set corner $::env(CORNER)
set compare_out [setting OUT [setting WORK build]/checks/view_compare/$session-$corner]
file mkdir $compare_out
file delete $compare_out/endpoints.tsv

proc stop {reason} {
  puts "VIEW COMPARE $::session $::corner: FAIL ($reason)"
  exit 1
}

# Drivers that report_parasitic_annotation lists as unannotated or partially annotated. Outputs that CTS
# left open (clkload*) drive no net and are not counted, as in the flat check.
proc annotation_gaps {report} {
  set channel [open $report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} continue
    lappend drivers $name
  }
  close $channel
  return $drivers
}

if {$session eq "flat"} {
  # FLAT SESSION
  # scripts/flat_timing.tcl builds the session and ends in exit. That exit is turned into an error while
  # the script runs, so that the session stays open for the queries below.
  set ::env(MODE) func
  set ::env(OUT) $compare_out/flat
  rename exit flat_exit
  proc exit {{status 0}} { return -code error -errorcode FLAT_EXIT "flat timing exited with $status" }
  set code [catch {source scripts/flat_timing.tcl} message options]
  rename exit {}
  rename flat_exit exit
  if {$code != 1 || [dict get $options -errorcode] ne "FLAT_EXIT"} { stop "flat session: $message" }

  # A failing slack leaves the session usable, and so can missing parasitics, which are judged below.
  set incomplete [lsearch -all -inline -not -regexp $failures {^(setup|hold|check_setup|annotation:.*)$}]
  if {[llength $incomplete]} { stop "flat session: [join $incomplete {, }]" }
  puts "flat timing: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"
  set annotation $compare_out/flat/annotation.txt
} elseif {$session eq "views"} {
  # INPUT FILES
  set work [setting WORK build]
  set tag [dict get {slow SS fast FF} $corner]
  set view [dict get {slow ss fast ff} $corner]
  set top_netlist [setting TOP_NETLIST $work/pds_top/results/asap7/pds_top/base/6_final.v]
  set top_spef [setting TOP_SPEF $work/pds_top/results/asap7/pds_top/base/6_final.spef]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  lappend libraries views/thermal_sensor_$view.lib \
    [setting SLICE_VIEW $work/views/pds_slice_$view.lib] [setting SEQ_VIEW $work/views/pds_seq_$view.lib]

  set missing {}
  foreach path [concat $libraries [list $top_netlist $top_spef]] {
    if {![file readable $path]} { lappend missing $path }
  }
  if {[llength $missing]} { stop "missing [join $missing { }]" }

  if {[catch {
    # LIBRARIES AND NETLIST
    foreach path $libraries { read_liberty $path }
    read_verilog $top_netlist
    if {![link_design -no_black_boxes pds_top]} { error "pds_top did not link" }

    # PARASITICS
    if {![read_spef $top_spef]} { error "$top_spef was not read" }
    set annotation $compare_out/annotation.txt
    report_parasitic_annotation -report_unannotated > $annotation

    # CONSTRAINTS
    set ::clock_tree_built 1
    read_sdc [setting SDC constraints/pds_top_func.sdc]
    set_propagated_clock [all_clocks]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "port budgets of $clock count from $pin"
    }
  } message]} {
    stop "sta error: [lindex [split $message \n] 0]"
  }
} else {
  stop "SESSION must be views or flat"
}

# ENDPOINTS
set check [dict get {slow setup fast hold} $corner]
set side [dict get {slow max fast min} $corner]
set partition_instances {u_slice0 u_slice1 u_slice2 u_slice3 u_seq}
set query_start [clock seconds]
if {[catch {
  # Each session counts the port budgets from the mean clock arrival of its own registers, which differ
  # between the two, so paths from and to the top's ports are left out of the comparison.
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]

  # A net without full parasitics matters only where a timed path passes its driver.
  set gaps [annotation_gaps $annotation]
  set timed {}
  foreach name $gaps {
    foreach slack [list [get_property [get_pins $name] slack_max] [get_property [get_pins $name] slack_min]] {
      if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend timed $name; break }
    }
  }
  puts "drivers without full parasitics: [llength $gaps], on a timed path: [llength $timed]"
  if {[llength $timed]} { error "[llength $timed] drivers on a timed path without full parasitics, such as [lindex $timed 0]" }

  # TOP REGISTERS
  set top_registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[regexp {^(u_slice\d|u_seq)/} $name] || [get_property $cell ref_name] in {pds_slice pds_seq thermal_sensor}} continue
    dict set top_registers $name 1
  }
  set top_data_pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    set name [get_full_name $pin]
    if {[dict exists $top_registers [regsub {/[^/]+$} $name {}]]} { dict set top_data_pins $name 1 }
  }

  # PARTITION PINS
  # Leaf pins of the views in one session, hierarchical pins in the other, under the same names.
  set inputs {}
  set outputs {}
  foreach instance $partition_instances {
    foreach pin [get_pins $instance/*] {
      switch [get_property $pin direction] {
        input { if {[get_name $pin] ne "clk"} { lappend inputs $pin } }
        output { lappend outputs $pin }
      }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} { error "no partition pins found" }

  # TOP REGISTERS BEHIND A PARTITION
  # The worst path through any partition output to each top register.
  set registers {}
  set others {}
  foreach path_end [find_timing_paths -path_delay $side -through $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    if {![dict exists $top_data_pins $endpoint]} {
      dict set others $endpoint 1
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $registers $endpoint] || $slack < [lindex [dict get $registers $endpoint] 0]} {
      dict set registers $endpoint [list $slack [get_full_name [get_property $path_end startpoint]]]
    }
  }

  # PARTITION INPUTS
  # The worst path through each input: in the views it ends at the pin's own check or passes an arc of
  # the view, flat it ends at a register behind the pin. The slack of the pin's vertex is not used, since
  # flat it can carry the clock reconvergence credit of another launch into the same register.
  set partition_inputs {}
  foreach pin $inputs {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [$path_end pin]]
      }
    }
    if {$worst ne ""} { dict set partition_inputs [get_full_name $pin] [list $worst $endpoint] }
  }
} message]} {
  stop "sta error: [lindex [split $message \n] 0]"
}

# TABLE
set channel [open $compare_out/endpoints.tsv w]
puts $channel "# Written by scripts/view_compare.tcl"
puts $channel "# session $session"
puts $channel "# corner $corner"
puts $channel "# check $check"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "# port budgets of [join [split $key ,] { count from }]"
}
puts $channel [join {check kind pin slack_ps detail} \t]
foreach {kind found} [list top_register $registers partition_input $partition_inputs] {
  foreach name [lsort [dict keys $found]] {
    lassign [dict get $found $name] slack detail
    puts $channel [join [list $check $kind $name [format %.3f $slack] $detail] \t]
  }
}
close $channel

puts "endpoint queries took [expr {[clock seconds] - $query_start}] s"
if {[dict size $others]} {
  puts "[dict size $others] other endpoints behind partition outputs not compared, such as\
    [join [lrange [lsort [dict keys $others]] 0 4] {, }]"
}
puts "VIEW COMPARE $session $corner: $check at [dict size $registers] top registers and\
  [dict size $partition_inputs] partition inputs in $compare_out/endpoints.tsv"
