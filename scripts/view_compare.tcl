proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# SETTINGS
set session $::env(SESSION)
set mode $::env(MODE)
set corner $::env(CORNER)
set work [setting WORK build]
set compare_out [setting OUT $work/checks/view_compare/$mode-$corner/$session]
set sdc [setting SDC constraints/pds_top_$mode.sdc]
file mkdir $compare_out
file delete $compare_out/endpoints.tsv

proc stop {reason} {
  puts "VIEW COMPARE $::session $::mode $::corner: FAIL ($reason)"
  exit 1
}

if {$session ni {views flat topview topflat}} { stop "SESSION must be views, flat, topview or topflat" }
if {$mode ni {func shift}} { stop "MODE must be func or shift" }
if {$corner ni {slow typical fast}} { stop "CORNER must be slow, typical or fast" }
set tag [dict get {slow SS typical TT fast FF} $corner]
set view [dict get {slow ss typical tt fast ff} $corner]
if {![file readable $sdc]} { stop "missing $sdc" }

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

proc check_files {paths} {
  set missing {}
  foreach path $paths {
    if {![file readable $path]} { lappend missing $path }
  }
  if {[llength $missing]} { stop "missing [join $missing { }]" }
}

proc standard_cells {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  return $libraries
}

# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held at 1, so in shift the case goes
# on the scan flops' SE pins instead, as scripts/flat_timing.tcl does in the flat sessions.
proc shift_case {} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend scan_enables $pin }
  }
  if {[llength $scan_enables]} { set_case_analysis 1 $scan_enables }
  puts "shift case on [llength $scan_enables] scan-flop enables"
}

# HARNESS CONSTRAINTS
# The same constraints time pds_top's own view in its wrapper and the flat pds_top. The clocks, the
# clocks' exceptions and the case analysis on ports are copied from the mode's SDC. Every port group
# takes a zero delay against the clock that its budget in that SDC refers to, so both sessions count
# from the clock port rather than from a mean register arrival.
proc write_harness {sdc path} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel

  set clocks {}
  set clock_lines {}
  set case_lines {}
  set groups {}
  set references {}
  set budgets {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^create_clock .*-name (\S+)} $line -> clock]} {
      lappend clocks $clock
      lappend clock_lines $line
      if {[regexp {\[get_ports \{?([^\]\}]+)\}?\]} $line -> sources]} { lappend ::harness_clock_ports {*}$sources }
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_clock_groups) } $line] &&
              [string match *get_clocks* $line] && ![regexp {get_(ports|pins|cells|nets)|\$} $line]} {
      lappend clock_lines $line
    } elseif {[regexp {^set_case_analysis \S+ \[get_ports [^\]]+\]$} $line]} {
      lappend case_lines $line
    } elseif {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]$} $line -> group patterns]} {
      dict set groups $group $patterns
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> variable clock]} {
      dict set references $variable $clock
    } elseif {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) .*\$(\w+)$} $line -> direction variable group]} {
      if {![dict exists $references $variable]} { error "$sdc: no clock for \$$variable" }
      dict set budgets $direction $group [dict get $references $variable]
    }
  }
  if {![llength $clocks]} { error "$sdc: no create_clock" }

  set channel [open $path w]
  puts $channel "# CLOCKS"
  puts $channel [join $clock_lines \n]
  puts $channel "set_propagated_clock \[all_clocks\]"
  puts $channel ""
  puts $channel "# OCV DERATES"
  puts $channel "set_timing_derate -early 0.95 -cell_delay"
  puts $channel "set_timing_derate -late 1.05 -cell_delay"
  puts $channel "set_timing_derate -early 0.95 -net_delay"
  puts $channel "set_timing_derate -late 1.05 -net_delay"
  puts $channel "foreach memory {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {"
  puts $channel "  set cells \[get_lib_cells -quiet */\$memory\]"
  puts $channel "  if {\[llength \$cells\]} {"
  puts $channel "    set_timing_derate -early 0.90 -cell_delay \$cells"
  puts $channel "    set_timing_derate -late 1.10 -cell_delay \$cells"
  puts $channel "  }"
  puts $channel "}"
  puts $channel "# The view carries its own derates."
  puts $channel "set top_model \[get_lib_cells -quiet */pds_top\]"
  puts $channel "if {\[llength \$top_model\]} {"
  puts $channel "  set_timing_derate -early 1.0 -cell_delay \$top_model"
  puts $channel "  set_timing_derate -late 1.0 -cell_delay \$top_model"
  puts $channel "}"
  puts $channel ""
  puts $channel "# DRIVERS AND LOADS"
  puts $channel "set_input_transition [setting COMPARE_INPUT_TRANSITION 40] \[all_inputs\]"
  puts $channel "set_load [setting COMPARE_LOAD 5] \[all_outputs\]"
  puts $channel ""
  puts $channel "# MODE"
  puts $channel [join $case_lines \n]
  puts $channel ""
  puts $channel "# PORTS AGAINST THE CLOCK PORT"
  foreach direction {input output} {
    if {![dict exists $budgets $direction]} continue
    dict for {group clock} [dict get $budgets $direction] {
      if {![dict exists $groups $group]} { error "$sdc: no port group $group" }
      lappend ::harness_ports [dict get $groups $group]
      puts $channel "set_${direction}_delay 0 -clock $clock \[get_ports {[dict get $groups $group]}\]"
    }
  }
  close $channel
}

# Zero-delay wrapper around the pds_top view cell: one port for every port of the cell, of the same name.
proc write_wrapper {path} {
  set cell [get_lib_cells */pds_top]
  if {[llength $cell] != 1} { error "no single pds_top cell among the libraries" }
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port is_bus_bit]} continue
    set name [$port name]
    set range ""
    if {[$port is_bus]} { regexp {(\[\d+:\d+\])$} [$port bus_name] -> range }
    lappend ports $name
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish
  set channel [open $path w]
  puts $channel "module pds_top_wrapper ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  pds_top u_top ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  return [llength $ports]
}

if {$session in {topview topflat}} {
  set harness $compare_out/harness.sdc
  if {[catch {write_harness $sdc $harness} message]} { stop "harness: $message" }
}

if {$session in {flat topflat}} {
  # FLAT SESSION
  # scripts/flat_timing.tcl builds the session and ends in exit. That exit is turned into an error while
  # the script runs, so that the session stays open for the queries below.
  set ::env(MODE) $mode
  set ::env(OUT) $compare_out/flat
  if {$session eq "topflat"} { set ::env(SDC) $harness }
  rename exit flat_exit
  proc exit {{status 0}} { return -code error -errorcode FLAT_EXIT "flat timing exited with $status" }
  set code [catch {source scripts/flat_timing.tcl} message options]
  rename exit {}
  rename flat_exit exit
  if {$code != 1 || [dict get $options -errorcode] ne "FLAT_EXIT"} { stop "flat session: $message" }

  # A failing slack leaves the session usable, and so can missing parasitics, which are judged below.
  # The harness times the ports against the clock port, so its hold slack at the inputs is negative.
  set incomplete [lsearch -all -inline -not -regexp $failures {^(setup|hold|check_setup|annotation:.*)$}]
  if {[llength $incomplete]} { stop "flat session: [join $incomplete {, }]" }
  puts "flat timing: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]"
  set annotation $compare_out/flat/annotation.txt

  # A port group that the harness missed would leave its ports out of both sessions alike.
  if {$session eq "topflat"} {
    set covered {}
    foreach patterns $::harness_ports {
      foreach port [get_ports -quiet $patterns] { dict set covered [get_full_name $port] 1 }
    }
    set uncovered {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {![dict exists $covered $name] && $name ni $::harness_clock_ports} { lappend uncovered $name }
    }
    if {[llength $uncovered]} { stop "harness: [llength $uncovered] ports without a delay, such as [lindex $uncovered 0]" }
  }
} elseif {$session eq "views"} {
  # INPUT FILES
  set top_netlist [setting TOP_NETLIST $work/pds_top/results/asap7/pds_top/base/6_final.v]
  set top_spef [setting TOP_SPEF $work/pds_top/results/asap7/pds_top/base/6_final.spef]
  set libraries [standard_cells $tag]
  lappend libraries views/thermal_sensor_$view.lib \
    [setting SLICE_VIEW $work/views/pds_slice_$view.lib] [setting SEQ_VIEW $work/views/pds_seq_$view.lib]
  check_files [concat $libraries [list $top_netlist $top_spef]]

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
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} { shift_case }
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "port budgets of $clock count from $pin"
    }
  } message]} {
    stop "sta error: [lindex [split $message \n] 0]"
  }
} else {
  # WRAPPED VIEW OF THE TOP
  set top_view [setting TOP_VIEW $work/views/pds_top_$view.lib]
  check_files [list $top_view]
  if {[catch {
    read_liberty $top_view
    set wrapper $compare_out/pds_top_wrapper.v
    puts "wrapper ports: [write_wrapper $wrapper]"
    read_verilog $wrapper
    if {![link_design -no_black_boxes pds_top_wrapper]} { error "pds_top_wrapper did not link" }
    read_sdc $harness
  } message]} {
    stop "sta error: [lindex [split $message \n] 0]"
  }
}

# Worst path of one side under the given find_timing_paths options, as {slack endpoint startpoint}, or
# empty.
proc worst_path {side args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $worst
}

# Endpoints, or every pin, in the fanout of a pin. get_fanout stops at an endpoint even where a timing arc
# leads on from it, as from a view's input with both a setup check and a combinational arc, so the walk
# goes on from such endpoints. The count of those is kept for the search check below.
proc fanout {pin what} {
  set found {}
  set queue [list $pin]
  set visited {}
  set onward 0
  while {[llength $queue]} {
    set queue [lassign $queue from]
    set name [get_full_name $from]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {$what eq "pins"} {
      foreach reached [get_fanout -from $from -flat] { dict set found [get_full_name $reached] $reached }
    }
    foreach end [get_fanout -from $from -flat -endpoints_only] {
      if {$what eq "endpoints"} { dict set found [get_full_name $end] $end }
      if {[get_property $end direction] eq "output"} continue
      foreach edge [get_timing_edges -from $end] {
        lappend queue [$edge to_pin]
        incr onward
      }
    }
  }
  set ::onward $onward
  return $found
}

# A search restricted to the endpoints in a pin's fanout finds the same worst path much sooner than one
# over the whole design. Every 128th pin, and every pin whose fanout goes on past an endpoint, is also
# searched over the whole design, and any difference stops the session.
set restricted_checks 0
proc check_restricted {side from_or_through pin found onward} {
  if {$::restricted_checks % 128 == 0 || $onward} {
    set full [worst_path $side $from_or_through $pin]
    set same [expr {[llength $full] == [llength $found]}]
    if {$same && [llength $full]} { set same [expr {abs([lindex $full 0] - [lindex $found 0]) < 1e-3}] }
    if {!$same} {
      error "the restricted search at [get_full_name $pin] found {$found} against {$full}"
    }
    incr ::full_searches
  }
  incr ::restricted_checks
}
set full_searches 0

set query_start [clock seconds]
set found {}
set others {}
if {[catch {
  if {$session in {views flat}} {
    # Each session counts the port budgets from the mean clock arrival of its own registers, which differ
    # between the two, so paths from and to the top's ports are left out of the comparison.
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
  }

  # A net without full parasitics matters only where a timed path passes its driver.
  if {[info exists annotation]} {
    set gaps [annotation_gaps $annotation]
    set timed {}
    foreach name $gaps {
      foreach slack [list [get_property [get_pins $name] slack_max] [get_property [get_pins $name] slack_min]] {
        if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend timed $name; break }
      }
    }
    puts "drivers without full parasitics: [llength $gaps], on a timed path: [llength $timed]"
    if {[llength $timed]} { error "[llength $timed] drivers on a timed path without full parasitics, such as [lindex $timed 0]" }
  }

  if {$session in {views flat}} {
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
    # Leaf pins of the views in one session, hierarchical pins in the other, under the same names. An
    # output is also known by its leaf driver, which is the pin itself in a view and a cell inside the
    # partition when flat.
    set inputs {}
    set outputs {}
    set output_drivers {}
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_seq} {
      foreach pin [get_pins $instance/*] {
        switch [get_property $pin direction] {
          input { if {[get_name $pin] ne "clk"} { lappend inputs $pin } }
          output {
            lappend outputs $pin
            if {[$pin is_leaf]} {
              dict set output_drivers [get_full_name $pin] $pin
            } else {
              set connected [$pin connected_pin_iterator]
              while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_leaf] && [get_property $other direction] eq "output" &&
                    [string match $instance/* [get_full_name $other]]} {
                  dict set output_drivers [get_full_name $other] $pin
                }
              }
              $connected finish
            }
          }
        }
      }
    }
    if {![llength $inputs] || ![llength $outputs]} { error "no partition pins found" }

    # An input is searched on the sides where a constrained path passes it, which the slack of its leaf
    # loads shows: the pin itself in a view, the cells inside the partition when flat. Inputs that only
    # the top's ports drive have none, since those paths are false here.
    set ends_behind {}
    set onward_inputs {}
    set timed_sides {}
    foreach pin $inputs {
      set name [get_full_name $pin]
      set loads [list $pin]
      if {![$pin is_leaf]} {
        set loads {}
        set instance [regsub {/[^/]+$} $name {}]
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_leaf] && [string match $instance/* [get_full_name $other]]} { lappend loads $other }
        }
        $connected finish
      }
      set sides {}
      foreach side {max min} {
        foreach load $loads {
          set slack [get_property $load slack_$side]
          if {[string is double -strict $slack] && abs($slack) < 1e20} { lappend sides $side; break }
        }
      }
      if {![llength $sides]} continue
      dict set timed_sides $name $sides
      dict set ends_behind $name [fanout $pin endpoints]
      if {$::onward} { dict set onward_inputs $name 1 }
    }
    puts "partition inputs on a constrained path: [dict size $timed_sides] of [llength $inputs]"

    foreach {side check} {max setup min hold} {
      # TOP REGISTERS BEHIND A PARTITION
      # The worst path through any partition output to each top register.
      foreach path_end [find_timing_paths -path_delay $side -through $outputs -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path_end pin]]
        if {![dict exists $top_data_pins $endpoint]} {
          dict set others $endpoint 1
          continue
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        set key [list $check top_register $endpoint]
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
      }

      # PARTITION INPUTS
      # The worst path through each input: in the views it ends at the pin's own check or passes an arc
      # of the view, flat it ends at a register behind the pin. The slack of the pin's vertex is not used,
      # since flat it can carry the clock reconvergence credit of another launch into the same register.
      foreach pin $inputs {
        set name [get_full_name $pin]
        if {![dict exists $timed_sides $name] || $side ni [dict get $timed_sides $name]} continue
        set ends [dict values [dict get $ends_behind $name]]
        if {![llength $ends]} continue
        set worst [worst_path $side -through $pin -to $ends]
        check_restricted $side -through $pin $worst [dict exists $onward_inputs $name]
        if {[llength $worst]} { dict set found [list $check partition_input $name] [lrange $worst 0 1] }
      }

      # ARCS THROUGH A PARTITION
      # Paths from a top register into a partition and out again to a top register, one row for each pair
      # of input and output that such a path passes.
      foreach pin $inputs {
        set name [get_full_name $pin]
        if {![dict exists $timed_sides $name] || $side ni [dict get $timed_sides $name]} continue
        set top_ends {}
        dict for {end_name end} [dict get $ends_behind $name] {
          if {[dict exists $top_data_pins $end_name]} { lappend top_ends $end }
        }
        if {![llength $top_ends]} continue
        set crossed {}
        foreach other_name [dict keys [fanout $pin pins]] {
          if {[dict exists $output_drivers $other_name]} { dict set crossed [get_full_name [dict get $output_drivers $other_name]] 1 }
        }
        foreach output [dict keys $crossed] {
          set worst [worst_path $side -through $pin -through [get_pins $output] -to $top_ends]
          if {[llength $worst]} { dict set found [list $check partition_arc "$name>$output"] [lrange $worst 0 1] }
        }
      }
    }
  } else {
    # PORTS OF THE TOP
    # The worst path from each input port and to each output port.
    foreach {side check} {max setup min hold} {
      foreach port [all_inputs -no_clocks] {
        set ends [dict values [fanout $port endpoints]]
        if {![llength $ends]} continue
        set worst [worst_path $side -from $port -to $ends]
        check_restricted $side -from $port $worst $::onward
        if {[llength $worst]} { dict set found [list $check top_port [get_full_name $port]] [lrange $worst 0 1] }
      }
      foreach path_end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        set key [list $check top_port [get_full_name [$path_end pin]]]
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
          dict set found $key [list $slack [get_full_name [get_property $path_end startpoint]]]
        }
      }
    }
  }
} message]} {
  stop "sta error: [lindex [split $message \n] 0]"
}
if {![dict size $found]} { stop "no endpoint found" }

# TABLE
set channel [open $compare_out/endpoints.tsv w]
puts $channel "# Written by scripts/view_compare.tcl"
puts $channel "# session $session"
puts $channel "# mode $mode"
puts $channel "# corner $corner"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "# port budgets of [join [split $key ,] { count from }]"
}
puts $channel [join {check kind pin slack_ps detail} \t]
set counts {}
foreach key [lsort [dict keys $found]] {
  lassign $key check kind name
  lassign [dict get $found $key] slack detail
  puts $channel [join [list $check $kind $name [format %.3f $slack] $detail] \t]
  dict incr counts "$check $kind"
}
close $channel

puts "endpoint queries took [expr {[clock seconds] - $query_start}] s, $full_searches restricted searches checked against full ones"
if {[dict size $others]} {
  puts "[dict size $others] other endpoints behind partition outputs not compared, such as\
    [join [lrange [lsort [dict keys $others]] 0 4] {, }]"
}
set summary [join [lmap {group count} $counts {format "%s %d" $group $count}] {, }]
puts "VIEW COMPARE $session $mode $corner: $summary in $compare_out/endpoints.tsv"
