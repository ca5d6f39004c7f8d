# SHIFT CLOCKING
# A level's registers under one SDC (SDC, the level's shift SDC by default) on the database of STAGE, before
# the clock tree, at the slow corner: the clock gates whose clock arc the timer disables, the registers
# behind them, and the unconstrained endpoints.
source flow/common/load_level.tcl
::read_corner ss
read_db $::results/$::env(STAGE).odb
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${::level}_shift.sdc"}]

sta::redirect_string_begin
report_disabled_edges
set disabled_edges [sta::redirect_string_end]
set stopped_gates [dict create]
foreach line [split $disabled_edges \n] {
  if {[regexp {^(\S+) CLK GCLK } $line -> gate]} {
    puts $line
    dict set stopped_gates $gate 1
  }
}

set registers [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach clock_pin $registers {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
    if {[dict exists $stopped_gates [get_full_name [get_cells -of_objects $driver]]]} { incr unclocked }
  }
}
set total [llength $registers]
puts "SHIFT CLOCKING $::level: [dict size $stopped_gates] clock gates stopped, $unclocked of $total registers behind them, [expr {$total - $unclocked}] clocked"
check_setup -unconstrained_endpoints
