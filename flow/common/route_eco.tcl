# POST-ROUTE REPAIR
# The routed database is timed at both corners with the parasitics that route_extract.tcl took from it;
# slew and capacitance misses are repaired, every port that meets logic gets a buffer, and only the nets
# that these edits touch are routed again. Reads 5_3_fillcell.odb and writes 5_4_eco.odb. VIEWS_SLOW and
# VIEWS_FAST list the Liberty views of the level's macros at each corner.

set level $::env(LEVEL)
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build"}]
set results $work/$level/results/asap7/$level/base
set reports $work/$level/reports/asap7/$level/base
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach view $::env(VIEWS_[string toupper $corner]) {
    read_liberty -corner $corner $view
  }
}

# DATABASE AND PARASITICS
read_db $results/5_3_fillcell.odb
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# ROUTING LAYERS
# As the flow sets them at the floorplan.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER)
set spef $work/$level/eco/5_3_fillcell.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
# The flow's SDC is sourced afresh on the routed clock tree, so that the port budgets count from the routed
# mean clock arrival, as sign-off's do; the SDC written at global route kept the placed tree's figures,
# and the top's repair then read hold 2.2 ps short where sign-off passed (route-7). Its loads are read
# again with the parasitics.
set ::clock_tree_built 1
source constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "BEFORE"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# SNAPSHOT
# Masters and places before the edits, so that the nets of every new, resized or moved cell lose their
# wires and are routed again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CLOCK TREE UNTOUCHED
# Clock nets keep their wires, and the tree's buffers and gates their master and place. A flop may still be
# resized or get a hold buffer at its output, and its leaf net is then routed again.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

remove_fillers
global_route -start_incremental

# CLOCK PINS WITHOUT A NET
source flow/common/clock_orphans.tcl
set touched [::reconnect_clock_orphans]

# PORT BUFFERS
# A scan_out whose chain ends on a flop that also drives logic has no buffer of its own; each such output
# gets one, and so would any input that reaches more than a buffer. Constant outputs stay on their ties,
# and ports that meet only a partition's pins are left to the partition's own port buffers. The port
# keeps its net, whose name the netlist gives the port: moved to a new net, the old one kept the port's
# name and the written netlist looped each buffer on its own port (15 outputs of the top, route-10).
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $drivers] == 0} {
      continue
    }
    set driver_master [[[lindex $drivers 0] getInst] getMaster]
    if {[llength $loads] == 0 && [llength $drivers] == 1 && ([regexp {^(BUF|TIE)} [$driver_master getName]] || [$driver_master isBlock])} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
    set port_net [odb::dbNet_create $block "port_net_$name"]
    foreach iterm [concat $drivers $loads] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } elseif {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
    set block_loads [llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]]
    if {[llength $loads] == 0 || $block_loads == [llength $loads]
        || ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
    set port_net [odb::dbNet_create $block "port_net_$name"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    continue
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend touched $net $port_net
  utl::info FLW 960 "[$bterm getName] buffered by [$buffer getName]"
}

# LEVEL'S OWN EDITS
if {[info exists ::env(ECO_TCL)]} {
  source $::env(ECO_TCL)
}

# SLEW AND CAPACITANCE
# Only real misses: the repair before routing keeps its margin, and each routing round here is a full
# pass of the router over the block (over 40 minutes on the slice for two nets).
repair_design -verbose

# TIMING
# Only where the extracted layout misses: setup at the slow corner, then hold at the fast one, in ps.
# ECO_HOLD_TRIGGER (ps, 0 by default) repairs hold below that slack too: sign-off's timer read the top's
# hold 1.1 ps lower than this one on route-13 (-0.97 against +0.14 ps at u_slice3/ex_wb_addr[6]).
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 5 -verbose
}
set hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : 0}]
if {[sta::worst_slack_cmd min] < $hold_trigger * 1e-12} {
  repair_timing -hold -hold_margin 5 -verbose
}
global_connect

# PLACEMENT OF THE NEW AND RESIZED CELLS
# Cells that kept their master and place are locked while the new ones are legalized, so that nothing
# else moves and loses its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES OF THE CHANGED CELLS
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 961 "[llength $touched] nets to route again"
global_route -end_incremental
# ECO_ROUTE_PASSES stops the router early, to read its markers.
if {[llength $touched] > 0} {
  # A routed net read back from the database loses the taper of its pin vias, so the router checks those
  # vias on the tree's CTS_NDR_0 nets at the rule's double spacing and reports markers that it only clears
  # from its fourth pass (4 on a small block, over 500 on a partition). Nets that keep their wires drop
  # the rule while the router runs and get it back after.
  set rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 965 "[expr {[llength $rules] / 2}] routed nets keep their wires without their rule"
  set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? [list -droute_end_iter $::env(ECO_ROUTE_PASSES)] : {}}]
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1 {*}$passes
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}

# FILL
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement
write_db $results/5_4_eco.odb

# RESULT
# The database is written, so the router's patches are safe from the extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/$level/eco/5_4_eco.spef
read_spef -corner slow $work/$level/eco/5_4_eco.spef
read_spef -corner fast $work/$level/eco/5_4_eco.spef
puts "AFTER"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
