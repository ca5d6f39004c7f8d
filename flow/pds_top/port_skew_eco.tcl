# PORT REGISTERS ON THE ROUTED TREE
# The tree step sets the port registers within 30 ps of the registers' mean arrival on estimated wires. On
# the routed tree of route-20, u_reset.slice_stage2[0] stood 63.4 ps before the mean at SS, past the 55.5 ps
# limit. Here every port register more than PORT_ECO_AIM (ps) early at the slow corner, on the extracted
# parasitics, gets a chain of BUFx2 in front of its clock pin, one for each PORT_ECO_STEP ps it is early
# beyond the aim. Late ones are only reported. Sourced by route_eco.tcl before its repairs.

set aim $::env(PORT_ECO_AIM)
set step $::env(PORT_ECO_STEP)
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Registers that an input port reaches, or that reach an output port, through standard cells alone, as
# the tree step finds them.
source flow/common/port_registers.tcl
set port_registers [::port_register_clock_pins {^(scan_en|clk|sensor_clk)$}]

set mean [mean_clock_arrival clk slow]
set delayed 0
set offsets {}
foreach clock_pin $port_registers {
  set name [[$clock_pin getInst] getName]
  set pin [sta::find_pin "$name/CLK"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    continue
  }
  set offset [expr {[dict get $times clk slow] * 1e12 - $mean}]
  lappend offsets $offset
  if {$offset > $aim} {
    utl::warn FLW 971 [format "%s is %.1f ps late at SS; left as it is" $name $offset]
    continue
  }
  if {$offset >= -$aim} {
    continue
  }
  set count [expr {int(ceil((-$aim - $offset) / $step))}]
  set net [$clock_pin getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set box [$clock_pin getBBox]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $delay_master clk_port_eco_[incr delayed]]
    set output [odb::dbNet_create $block clk_port_eco_${delayed}_net]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  utl::info FLW 972 [format "%s %.1f ps early at SS: %d delay buffers in front of its clock pin" $name $offset $count]
}
utl::info FLW 973 [format "%d port registers, slow-corner offsets %.1f to %.1f ps from the mean %.1f ps before the step; %d delay buffers" \
  [llength $port_registers] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $delayed]

# The router runs again where it stops on a pin without an access point or ends with violations
# (flow/pds_top/eco_access.tcl).
source flow/pds_top/eco_access.tcl
