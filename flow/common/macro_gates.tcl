# MEMORY CLOCK GATES
# Every memory macro is clocked through its own clock gate (pds_clock_gate in the macro's wrapper), whose
# output net reaches the macro's clock pins and nothing else. The RTL keeps ICGx1, which cannot drive the
# pins (about 25 fF each, past its 46 fF limit with two and a slow edge with one), so the floorplan hook
# sizes each of these gates to MACRO_GATE_CELL before placement. The tree step (cts_detach.tcl and
# cts_attach.tcl) then takes the gates off the clock net and taps them onto the register tree.

# The clock gate that drives a macro's clock net, through the buffer that the tree step puts after it,
# or NULL.
proc ::macro_gate_driver {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master] || [[$driver findITerm A] getNet] eq "NULL"} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# The macros' clock pins as odb iterms, each with the gate that drives it. Stops the flow on a macro
# clock pin that no clock gate drives, since that memory's clock would run free.
proc ::macro_clock_gates {} {
  set block [ord::get_db_block]
  set gates [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name ni {clk rclk wclk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        utl::error FLW 945 "[$inst getName]/$name has no net"
      }
      set gate [::macro_gate_driver $net]
      if {$gate eq "NULL"} {
        utl::error FLW 946 "[$inst getName]/$name is not driven by a clock gate (net [$net getName])"
      }
      dict lappend gates [$gate getName] $iterm
    }
  }
  return $gates
}

# Resize every macro clock gate to MACRO_GATE_CELL. The clock gates are kept from resizing elsewhere in
# the flow (ICG* is a don't-use cell), so this is the only place where their drive changes.
proc ::size_macro_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 947 "MACRO_GATE_CELL $::env(MACRO_GATE_CELL) is not in the libraries"
  }
  set count 0
  dict for {name pins} [::macro_clock_gates] {
    set gate [$block findInst $name]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    if {![$gate swapMaster $master]} {
      utl::error FLW 948 "$name could not be resized to [$master getName]"
    }
    $gate setDoNotTouch $kept
    incr count
  }
  utl::info FLW 944 "$count memory clock gates sized to [$master getName]"
  return $count
}

# The STA pin of an odb iterm, found among the pins of the cells of its master.
proc ::sta_pin_of {iterm} {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [[$inst getMaster] getName]"]] {
    if {[get_property $pin lib_pin_name] eq $mterm && [sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  utl::error FLW 943 "no timing pin for [$inst getName]/$mterm"
}
