# CLOCK WIRE ESTIMATE
# The platform's clock wire resistance is an average of 51 ohm/um. The tree routes on M4 to M6, so it is
# estimated on M5 (19 ohm/um), which keeps the tree builder from adding buffers against wire it won't see.
set_wire_rc -clock -layer M5

# MEMORY CLOCK GATES
# Each memory is clocked through its own clock gate (flow/common/macro_gates.tcl). The tree builder would
# put the gates' macro pins on a macro tree of their own, which arrives well before the registers, so each
# gate's clock pin leaves the clock net here, and cts_attach.tcl taps it onto the register tree once that
# is built. The net from the gate to its macro stays as it is.
source flow/common/macro_gates.tcl
set ::macro_gates {}
set block [ord::get_db_block]
dict for {name pins} [::macro_clock_gates] {
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    utl::error FLW 949 "memory clock gate $name has no clock net before the tree"
  }
  set kept [list [$gate isDoNotTouch] [$net isDoNotTouch]]
  $gate setDoNotTouch 0
  $net setDoNotTouch 0
  $clock disconnect
  $gate setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  lappend ::macro_gates [list $gate [$net getName] $pins]
}
utl::info FLW 950 "[llength $::macro_gates] memory clock gates taken off the clock net before the tree."
