set started [clock milliseconds]
proc elapsed {step} {
  puts [format "ELAPSED %-12s %6.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# SETTINGS
set mode $::env(MODE)
set corner $::env(CORNER)
set work [setting WORK build]
set out [setting OUT $work/checks/flat/$mode-$corner]
set tag [dict get {slow SS typical TT fast FF} $corner]
set view [dict get {slow ss typical tt fast ff} $corner]
set top_netlist [setting TOP_NETLIST $work/pds_top/results/asap7/pds_top/base/6_final.v]
set top_spef [setting TOP_SPEF $work/pds_top/results/asap7/pds_top/base/6_final.spef]
set slice_spef [setting SLICE_SPEF $work/pds_slice/handoff/pds_slice_$view.spef]
set seq_spef [setting SEQ_SPEF $work/pds_seq/handoff/pds_seq_$view.spef]
set sdc [setting SDC constraints/pds_top_$mode.sdc]
set partitions {u_slice0 pds_slice u_slice1 pds_slice u_slice2 pds_slice u_slice3 pds_slice u_seq pds_seq}
set spefs [dict create pds_top $top_spef pds_slice $slice_spef pds_seq $seq_spef]
file mkdir $out

set failures {}
proc summary {} {
  global mode corner failures
  elapsed total
  set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
  set line "FLAT $mode $corner: $verdict"
  if {[info exists ::figures]} { set line "FLAT $mode $corner: $::figures: $verdict" }
  puts $line
  set channel [open $::out/summary.txt w]
  puts $channel $line
  close $channel
  exit [expr {[llength $failures] > 0}]
}

# INPUT FILES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
# The SRAMs have a typical view only, so every corner reads it and the SDC derates them by 10%.
foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  lappend libraries $lib_dir/$memory.lib
}
lappend libraries views/thermal_sensor_$view.lib
set netlists [list $work/pds_slice/results/asap7/pds_slice/base/6_final.v \
  $work/pds_seq/results/asap7/pds_seq/base/6_final.v $top_netlist]

set missing {}
foreach path [concat $libraries $netlists [dict values $spefs] [list $sdc]] {
  if {![file readable $path]} { lappend missing $path }
}
if {[llength $missing]} {
  foreach path $missing { puts "missing: $path" }
  lappend failures "missing [join $missing { }]"
  summary
}

# A SPEF read into the wrong instance annotates few of its nets and warns on the rest, so the header
# is checked first.
foreach {design path} $spefs {
  set channel [open $path]
  set header [read $channel 400]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $header -> found] || $found ne $design} {
    lappend failures "$path is not a SPEF of $design"
  }
}
if {[llength $failures]} { summary }

if {[catch {
  # LIBRARIES AND NETLISTS
  foreach path $libraries { read_liberty $path }
  elapsed libraries
  foreach path $netlists { read_verilog $path }
  if {![link_design -no_black_boxes pds_top]} { error "pds_top did not link" }
  puts "instances [llength [get_cells -hierarchical *]]"
  elapsed link

  # PARASITICS
  if {![read_spef $top_spef]} { error "$top_spef was not read" }
  foreach {instance design} $partitions {
    if {![read_spef -path $instance [dict get $spefs $design]]} { error "[dict get $spefs $design] was not read" }
  }
  elapsed parasitics

  # Outputs that CTS left open (clkload*) drive no net, so only drivers of a net count.
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set channel [open $out/annotation.txt]
  set unannotated 0
  set partial 0
  set section ""
  foreach line [split [read $channel] \n] {
    if {[regexp {Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq "" ? "none" : "partial"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partial"} { incr partial; continue }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] eq "NULL"} continue
    incr unannotated
    if {$unannotated <= 20} { puts "unannotated: $name" }
  }
  close $channel
  puts "unannotated drivers of a net $unannotated, partially annotated $partial"
  if {$unannotated || $partial} { lappend failures "annotation: $unannotated unannotated, $partial partial" }

  # CONSTRAINTS
  # The SDC takes its port budgets from the propagated tree, which at_mean_arrival measures only when
  # the tree is marked built before the SDC is read.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "port budgets of $clock count from $pin"
  }
  elapsed constraints

  # REGIONS
  foreach {instance design} $partitions {
    group_path -name $instance -to [get_cells $instance/*]
  }

  # SLACK
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  set setup_failing [sta::endpoint_violation_count max]
  set hold_failing [sta::endpoint_violation_count min]
  elapsed timing
  set ::figures [format "setup %.1f ps TNS %.1f ps %d failing, hold %.1f ps TNS %.1f ps %d failing, %d unannotated" \
    $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing $unannotated]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} { lappend failures "no constrained path" }
  if {$setup < 0} { lappend failures "setup" }
  if {$hold < 0} { lappend failures "hold" }

  # WORST PATHS
  puts "\nWORST PATH OF EACH GROUP"
  puts [format "%-5s %-9s %-10s %9s  %s" check region clock slack "startpoint -> endpoint"]
  foreach {check side} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set pins [[$path_end path] pins]
      set start [lindex $pins end]
      foreach pin $pins {
        if {[sta::is_clock $pin]} { set start $pin; break }
      }
      set end [get_full_name [$path_end pin]]
      set region [expr {[regexp {^(u_slice\d|u_seq)/} $end -> instance] ? $instance : "top"}]
      set clock [$path_end target_clk]
      set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      puts [format "%-5s %-9s %-10s %9.1f  %s -> %s" $check $region $clock \
        [sta::time_sta_ui [$path_end slack]] [get_full_name $start] $end]
    }
  }
  report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.txt
  report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $out/hold_paths.txt
  report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 1 > $out/setup_failing.txt
  report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 1 > $out/hold_failing.txt

  # Loops, unclocked registers and unconstrained endpoints would leave part of the design untimed.
  check_setup -verbose > $out/check_setup.txt
  set channel [open $out/check_setup.txt]
  set unchecked [string trim [read $channel]]
  close $channel
  if {$unchecked ne ""} {
    puts $unchecked
    lappend failures "check_setup"
  }
  elapsed reports

  # CLOCK ARRIVAL
  # Midway between early and late, as the port budgets count it.
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      return ""
    }
    expr {($early + $late) / 2.0}
  }

  # UNCLOCKED REGISTERS
  # A register that no clock reaches is timed by nothing, so it fails the run like a negative slack.
  set unclocked {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[arrival $pin] eq ""} { lappend unclocked [get_full_name $pin] }
  }
  if {[llength $unclocked]} {
    puts "[llength $unclocked] registers with no clock arrival, such as [join [lrange $unclocked 0 4] {, }]"
    lappend failures "[llength $unclocked] registers unclocked"
  }

  # ARRIVAL BY PARTITION
  # A partition's pin is read at the cells inside that its clock port drives.
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set region [expr {[regexp {^(u_slice\d|u_seq)/} $name -> instance] ? $instance : "top"}]
    set time [arrival $pin]
    if {$time ne ""} { dict lappend arrivals $region $time }
  }
  set means [dict map {region values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  puts "\nCLOCK clk ARRIVAL"
  puts [format "%-9s %9s %9s %9s %9s %9s" region registers pin mean inside "from top"]
  dict for {region mean} $means {
    set pin_arrival ""
    set inside ""
    if {$region ne "top"} {
      set loads {}
      foreach load [get_pins -of_objects [get_nets $region/clk]] {
        if {[$load is_leaf] && [$load is_load] && [set time [arrival $load]] ne ""} { lappend loads $time }
      }
      if {[llength $loads]} {
        set pin_arrival [format %.1f [tcl::mathfunc::min {*}$loads]]
        set inside [format %.1f [expr {$mean - $pin_arrival}]]
      }
    }
    puts [format "%-9s %9d %9s %9.1f %9s %9.1f" $region [llength [dict get $arrivals $region]] $pin_arrival \
      $mean $inside [expr {$mean - [dict get $means top]}]]
  }
  elapsed arrivals
} message]} {
  puts "error: $message"
  lappend failures "sta error: [lindex [split $message \n] 0]"
}

summary
