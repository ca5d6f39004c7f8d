# PORT REGISTERS ON THE TREE
# The specification holds the registers on port paths within 5% of the period of the registers' mean clock
# arrival at every corner. After the tree, a register later than the aim at SS or FF moves its clock pin up
# one buffer of its tree, and an earlier one gets a delay buffer in front of its clock pin. Registers
# whose leaf is driven by a clock gate, or by the clock port itself, can't move up and are left as built.

source /opt/signoff/sdc.tcl

# Registers reached from an input port, or reaching an output port, through standard cells alone.
proc ::port_register_clock_pins {skip} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp $skip $name]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets] > 0} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          if {$output != [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
            continue
          }
          if {[regexp {^(DFF|SDF)} [$master getName]]} {
            dict set registers [$inst getName] [$inst findITerm CLK]
            continue
          }
          foreach other [$inst getITerms] {
            if {$output == [$other isOutputSignal] || [$other getNet] eq "NULL"} {
              continue
            }
            set other_net [$other getNet]
            if {[$other_net getSigType] eq "SIGNAL" && ![dict exists $seen [$other_net getName]]} {
              dict set seen [$other_net getName] 1
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $registers]
}

proc ::port_pin_offsets {iterm means} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[dict get $times clk $corner] * 1e12 - [dict get $means $corner]}]
  }
  return $offsets
}

proc ::port_means {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

proc ::set_port_registers {aim skip} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set moved 0
  set delayed 0
  set means [::port_means]
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach iterm [::port_register_clock_pins $skip] {
      if {[catch {::port_pin_offsets $iterm $means} offsets]} {
        continue
      }
      set net [$iterm getNet]
      if {[tcl::mathfunc::max {*}$offsets] > $aim} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
          continue
        }
        set upper [[$driver findITerm A] getNet]
        if {[$upper getName] eq "clk"} {
          continue
        }
        $iterm disconnect
        $iterm connect $upper
        incr moved
        incr changed
      } elseif {[tcl::mathfunc::min {*}$offsets] < -$aim} {
        set name clk_port_delay_$delayed
        set buffer [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr delayed
        incr changed
      }
    }
    set means [::port_means]
    if {$changed == 0} {
      break
    }
  }
  global_connect
  detailed_placement
  ::report_port_registers "port registers: $moved moved up the tree, $delayed delay buffers;" $skip
}

proc ::report_port_registers {prefix skip} {
  set means [::port_means]
  set spread {slow {} fast {}}
  foreach iterm [::port_register_clock_pins $skip] {
    if {![catch {::port_pin_offsets $iterm $means} offsets]} {
      dict lappend spread slow [lindex $offsets 0]
      dict lappend spread fast [lindex $offsets 1]
    }
  }
  set line $prefix
  foreach corner {slow fast} {
    append line [format " %s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}[dict get $spread $corner]] \
      [tcl::mathfunc::max {*}[dict get $spread $corner]]]
  }
  utl::info FLW 1008 $line
}
