# One level's Liberty view, timed alone in a wrapper that brings each of its pins out to a port of the same
# name, at one point of its tables' grid. Every input check, clock-to-output arc and combinational arc must
# give back the figure that flow/common/views_model.tcl measured there, the late one in the setup
# analysis and the early one in the hold analysis.

set lib_path $::env(VIEW_LIB)
set model_path $::env(VIEW_MODEL)
set margins_path $::env(VIEW_MARGINS)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
set point [expr {[info exists ::env(GRID_POINT)] ? $::env(GRID_POINT) : 2}]
set tolerance 0.01

proc stop {reason} {
  puts "VIEW ARCS FAIL: $reason"
  exit 1
}

# MODEL
foreach path [list $lib_path $model_path $margins_path] {
  if {![file readable $path]} { stop "$path can't be read" }
}

# MARGINS
# The writer adds each clock's setup margin to its setup checks, takes its early margin off its early
# clock-to-output delays, takes each input's arc margin off the early delays of its combinational arcs, and
# adds the late allowance of outputs to every late clock-to-output and combinational delay.
set margins {}
set channel [open $margins_path]
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string match #* [lindex $words 0]]} continue
  if {[llength $words] != 3 || [lindex $words 0] ni {setup early arc late} || ![string is double -strict [lindex $words 2]]} {
    stop "$margins_path: unreadable line '$line'"
  }
  dict set margins [lindex $words 0] [lindex $words 1] [lindex $words 2]
}
close $channel
proc margin {kind name} {
  if {![dict exists $::margins $kind $name]} { stop "no margin for $kind $name in $::margins_path" }
  dict get $::margins $kind $name
}
set channel [open $model_path]
set pins {}
set clocks {}
set rows {}
foreach line [split [read $channel] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    level { set level [lindex $words 1] }
    clock_slews - data_slews - loads { set [lindex $words 0] [lrange $words 1 end] }
    pin { dict set pins [lindex $words 1] [lindex $words 2] }
    clock { dict set clocks [lindex $words 1] [list [lindex $words 2] [lindex $words 3]] }
    input - output - arc { lappend rows $words }
  }
}
close $channel
foreach name {level clock_slews data_slews loads} {
  if {![info exists $name]} { stop "$model_path has no $name line" }
}
set clock_slew [lindex $clock_slews $point]
set data_slew [lindex $data_slews $point]
set load [lindex $loads $point]
if {$clock_slew eq "" || $data_slew eq "" || $load eq ""} { stop "grid point $point is outside the tables" }

# WRAPPER
set buses {}
dict for {pin direction} $pins {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set netlist [open $out/${level}_wrapper.v w]
puts $netlist "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $netlist "  [dict get $directions $bus] $range$bus;"
}
set connections {}
foreach bus [dict keys $buses] { lappend connections ".$bus\($bus\)" }
puts $netlist "  $level u_view ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

# SESSION
if {[catch {
  read_liberty $lib_path
  read_verilog $out/${level}_wrapper.v
  link_design ${level}_wrapper
} message]} { stop "sta error: [lindex [split $message \n] 0]" }

set checked 0
set worst 0.0
set failures {}
proc expect {what measured wanted} {
  if {$wanted eq "-"} {
    if {[string is double -strict $measured] && abs($measured) < 1e20} {
      lappend ::failures "$what: the view times it, the model has no value"
    }
    return
  }
  incr ::checked
  if {![string is double -strict $measured] || abs($measured) >= 1e20} {
    lappend ::failures "$what: not timed, model $wanted"
    return
  }
  set difference [expr {abs($measured - $wanted)}]
  if {$difference > $::worst} { set ::worst $difference }
  if {$difference > $::tolerance} { lappend ::failures [format "%s: %.4f, model %s" $what $measured $wanted] }
}

# A port's four slacks against the model's figures: the period less the setup slack, then the hold slack
# times sign, as flow/common/views_model.tcl counts them.
# The first margin goes on the first two figures (setup, or the late allowance of outputs), the second
# comes off the last two.
proc expect_edges {pin period sign labels wanted setup_margin early_margin} {
  set port [get_ports $pin]
  set shifts [list $setup_margin $setup_margin [expr {-$early_margin}] [expr {-$early_margin}]]
  foreach label $labels property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} figure $wanted shift $shifts {
    if {$figure ne "-"} { set figure [expr {$figure + $shift}] }
    set slack [get_property $port $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set slack [expr {[string match slack_max* $property] ? $period - $slack : $sign * $slack}]
    }
    expect "$pin $label" $slack $figure
  }
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set is_clock 0
  dict for {clock source} $clocks { if {[lindex $source 0] eq $name} { set is_clock 1 } }
  if {!$is_clock} { lappend data_inputs $port }
}
dict for {clock source} $clocks {
  lassign $source port period
  create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set all_clocks [dict keys $clocks]
if {[llength $all_clocks] > 1} {
  set groups {}
  foreach clock $all_clocks { lappend groups -group [get_clocks $clock] }
  set_clock_groups -asynchronous {*}$groups
}
dict for {clock source} $clocks { set_input_transition $clock_slew [get_ports [lindex $source 0]] }
set_input_transition $data_slew $data_inputs
set_load $load [all_outputs]

dict for {clock source} $clocks {
  set period [lindex $source 1]

  # INPUT CHECKS
  set_input_delay 0 -clock $clock $data_inputs
  foreach row $rows {
    lassign $row kind pin row_clock row_clock_slew row_data_slew
    if {$kind ne "input" || $row_clock ne $clock || $row_clock_slew != $clock_slew || $row_data_slew != $data_slew} continue
    expect_edges $pin $period -1 {setup_rise setup_fall hold_rise hold_fall} [lrange $row 5 8] [margin setup $clock] 0
  }
  unset_input_delay -clock $clock $data_inputs

  # CLOCK TO OUTPUT
  set_output_delay 0 -clock $clock [all_outputs]
  foreach row $rows {
    lassign $row kind pin row_clock row_clock_slew row_load
    if {$kind ne "output" || $row_clock ne $clock || $row_clock_slew != $clock_slew || $row_load != $load} continue
    expect_edges $pin $period 1 {late_rise late_fall early_rise early_fall} [lrange $row 5 8] [margin late outputs] [margin early $clock]
  }
  unset_output_delay -clock $clock [all_outputs]
}

# COMBINATIONAL ARCS
# Unate arcs give back their own edges; a non-unate arc gives the worse of the two input edges.
set clock [lindex $all_clocks 0]
set period [lindex [dict get $clocks $clock] 1]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]
foreach row $rows {
  lassign $row kind from to row_data_slew row_load
  if {$kind ne "arc" || $row_data_slew != $data_slew || $row_load != $load} continue
  set values [lrange $row 5 12]
  foreach {edge to_edge late_index early_index} {rise -rise_to 0 1 fall -fall_to 6 7} {
    set late_wanted {}
    set early_wanted {}
    foreach offset {0 4} {
      set late [lindex $values [expr {($late_index + $offset) % 8}]]
      set early [lindex $values [expr {($early_index + $offset) % 8}]]
      if {$late ne "-"} { lappend late_wanted $late }
      if {$early ne "-"} { lappend early_wanted $early }
    }
    if {![llength $late_wanted]} continue
    set late_path [find_timing_paths -from [get_ports $from] $to_edge [get_ports $to] -path_delay max]
    set late [expr {$late_path eq "" ? "" : $period - [sta::time_sta_ui [$late_path slack]]}]
    expect "$from to $to $edge late" $late [expr {[tcl::mathfunc::max {*}$late_wanted] + [margin late outputs]}]
    set early_path [find_timing_paths -from [get_ports $from] $to_edge [get_ports $to] -path_delay min]
    set early [expr {$early_path eq "" ? "" : [sta::time_sta_ui [$early_path slack]]}]
    expect "$from to $to $edge early" $early [expr {[tcl::mathfunc::min {*}$early_wanted] - [margin arc $from]}]
  }
}

puts [format "view arcs of %s: %d figures at clock %s ps, data %s ps, load %s fF, largest difference %.4f ps" \
  $level $checked $clock_slew $data_slew $load $worst]
if {$checked == 0} { stop "nothing was compared" }
if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] { puts "  $failure" }
  stop "[llength $failures] figures differ from the model by over $tolerance ps"
}
puts "VIEW ARCS PASS: $lib_path"
