# Timing model of a level at one corner (VIEW=ss, tt or ff), measured on the routed database with the
# parasitics that flow/common/views_write.tcl extracted. The tables go to a text file, which
# flow/common/views_liberty.py turns into the Liberty view.

source flow/common/load_level.tcl
set view $::env(VIEW)
set handoff $::work/$::level/handoff
set table_path $handoff/${::level}_${view}_model.txt
file delete $table_path

# TABLE INDICES
# Transitions in ps and loads in fF, dense where the top's pins lie, since a timer interpolates linearly
# between points. The data transitions reach the 320 ps limit that the top holds at every partition pin.
set clock_slews {10 20 30 40 55 80}
set data_slews {5 10 20 30 45 65 90 130 200 320}
set loads {1 2 4 7 11 16 23 33 47 65}

# DESIGN
::read_corner $view
read_db $::results/6_final.odb
read_spef $handoff/${::level}_$view.spef

# A load set after the first timing update is timed on the old parasitic reduction until the SPEF is read
# again, so every change of load reads it again.
proc output_load {load ports} {
  set_load $load $ports
  read_spef $::handoff/${::level}_$::view.spef
}

# CONSTRAINTS
# The clocks, derates and case analysis of the functional SDC, and none of its port delays, drivers, loads,
# uncertainty or crossing bounds: the level that reads the view adds its own. scan_en is left free, so that
# one view serves both modes.
set ::clock_tree_built 1
set held {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty set_max_delay set_false_path}
foreach command $held {
  rename ::$command ::held_$command
  proc ::$command {args} {}
}
source constraints/${::level}_func.sdc
foreach command $held {
  rename ::$command {}
  rename ::held_$command ::$command
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set clocks [get_clocks *]
if {[llength $clocks] > 1} {
  set groups {}
  foreach clock $clocks { lappend groups -group $clock }
  set_clock_groups -asynchronous {*}$groups
}

# PORTS
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_inputs $port }
}
set outputs [all_outputs]

# The capacitance of a port's net, wire and pins, that of its pins alone, and its number of loads.
proc port_net {port} {
  set name [get_full_name $port]
  with_output_to_variable report [list report_net -digits 4 $name]
  set figures {}
  foreach label {Total Pin} {
    if {![regexp "$label capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $report -> least most]} {
      error "no $label capacitance for $name"
    }
    lappend figures [expr {$most eq "" ? $least : $most}]
  }
  if {![regexp {Number of loads: (\d+)} $report -> count]} { error "no load count for $name" }
  return [list {*}$figures $count]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The period less the setup slack for each edge of a port, then its hold slack times sign, or nothing when
# the port has no finite slack.
proc edge_figures {port period sign} {
  set figures {}
  set timed 0
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {![finite $slack]} {
      lappend figures "-"
      continue
    }
    set timed 1
    lappend figures [format %.4f [expr {[string match slack_max* $property] ? $period - $slack : $sign * $slack}]]
  }
  expr {$timed ? $figures : {}}
}

set table [open $table_path w]
puts $table "# Written by flow/common/views_model.tcl"
puts $table "level $::level"
puts $table "corner $view"
set box [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts $table [format "area %.3f" [expr {double([$box dx]) * [$box dy] / $microns / $microns}]]
puts $table "clock_slews $clock_slews"
puts $table "data_slews $data_slews"
puts $table "loads $loads"
# An input that drives nothing keeps its pin and gets no check.
set loaded {}
foreach port [all_inputs] {
  lassign [port_net $port] capacitance pins count
  puts $table [format "pin %s input %.4f %.4f" [get_full_name $port] $capacitance $pins]
  if {$count > 0 && $port in $data_inputs} { lappend loaded $port } elseif {$count == 0} {
    puts "input [get_full_name $port] drives nothing"
  }
}
set data_inputs $loaded
foreach port $outputs {
  puts $table "pin [get_full_name $port] output 0 0"
}
foreach clock $clocks {
  puts $table [format "clock %s %s %.3f" [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
    [get_property $clock period]]
}

foreach clock $clocks {
  set name [get_name $clock]
  set period [get_property $clock period]
  set clock_port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]

  # INPUT CHECKS
  # With the input at the clock port's edge and no output delay, an input's worst slack is that of its
  # register and macro checks alone: setup is the period less the setup slack, hold the hold slack negated.
  set_input_delay 0 -clock $clock $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      foreach port $data_inputs {
        set figures [edge_figures $port $period -1]
        if {[llength $figures]} {
          puts $table [join [list input [get_full_name $port] $name $clock_slew $data_slew {*}$figures] " "]
        }
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs

  # CLOCK TO OUTPUT
  # With the output delay at 0 the late arrival is the period less the setup slack and the early arrival the
  # hold slack. The inputs carry no delay here, so only register launches reach the outputs.
  set_output_delay 0 -clock $clock $outputs
  set registers [all_registers -clock $name -clock_pins]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    set earliest ""
    set latest ""
    foreach pin $registers {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[finite $early] && ($earliest eq "" || $early < $earliest)} { set earliest $early }
      if {[finite $late] && ($latest eq "" || $late > $latest)} { set latest $late }
    }
    if {$earliest ne ""} {
      puts $table [format "tree %s %s %.4f %.4f" $name $clock_slew $earliest $latest]
    }
  }
  foreach load $loads {
    output_load $load $outputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        set figures [edge_figures $port $period 1]
        if {![llength $figures]} continue
        set row [list output [get_full_name $port] $name $clock_slew $load {*}$figures]
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          lappend row [format %.4f [get_property $port $property]]
        }
        puts $table [join $row " "]
      }
    }
  }
  output_load 0 $outputs
  set_input_transition [lindex $clock_slews 0] $clock_port
  unset_output_delay -clock $clock $outputs
}

# COMBINATIONAL ARCS
# Every input-to-output path, found from each input with both ends at the first clock's edge, then measured
# for each pair of edges: the late delay from the setup slack, the early one from the hold slack.
set clock [lindex $clocks 0]
set period [get_property $clock period]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $outputs
set pairs {}
foreach port $data_inputs {
  foreach path_end [find_timing_paths -from $port -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set pairs [list [get_full_name $port] [get_full_name [$path_end pin]]] 1
  }
}
puts "combinational arcs: [dict size $pairs]"
foreach load $loads {
  output_load $load $outputs
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach pair [dict keys $pairs] {
      lassign $pair from to
      set row [list arc $from $to $data_slew $load]
      foreach from_edge {-rise_from -fall_from} {
        foreach to_edge {-rise_to -fall_to} {
          # A path end lives only until the next search, so its slack is read at once.
          set late [find_timing_paths $from_edge [get_ports $from] $to_edge [get_ports $to] -path_delay max]
          lappend row [expr {$late eq "" ? "-" : [format %.4f [expr {$period - [sta::time_sta_ui [$late slack]]}]]}]
          set early [find_timing_paths $from_edge [get_ports $from] $to_edge [get_ports $to] -path_delay min]
          lappend row [expr {$early eq "" ? "-" : [format %.4f [sta::time_sta_ui [$early slack]]]}]
        }
      }
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend row [format %.4f [get_property [get_ports $to] $property]]
      }
      puts $table [join $row " "]
    }
  }
}
puts $table "end"
close $table
puts "timing model tables in $table_path"
