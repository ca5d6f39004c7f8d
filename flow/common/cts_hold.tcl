# HOLD BUFFERS AT ENDPOINTS
# After the tree some 6,000 endpoints miss hold by up to 65 ps, mostly scan inputs (one flop's QN
# straight into the next SI) and registers behind input ports. repair_timing spent thousands of buffers
# on a few scan inputs whose driver also feeds logic, without changing their slack. Here each endpoint
# with ample setup slack gets a buffer right in front of its pin, one more each round, until its hold
# slack reaches the margin.
set margin $::env(HOLD_SLACK_MARGIN)
set setup_floor 100.0
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set block [ord::get_db_block]
set inserted 0

# Each buffer is counted by the class of the endpoint that it delays: the first in front of an endpoint
# by the endpoint's pin, a further one in front of the same endpoint as chain.
set ::hold_classes [dict create]
set ::hold_seen [dict create]
proc ::hold_class_count {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set key "[$inst getName]/$pin"
  if {[dict exists $::hold_seen $key]} {
    set class chain
  } elseif {[$master isBlock]} {
    set class "macro input"
  } elseif {[regexp {^ICG} [$master getName]]} {
    set class "clock gate $pin"
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set class "register $pin"
  } else {
    set class "other $pin"
  }
  dict set ::hold_seen $key 1
  dict incr ::hold_classes $class
}

for {set round 1} {$round <= 8} {incr round} {
  # The paths go stale with the first edit, so the endpoints are collected before any.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set chosen {}
  foreach pin $endpoints {
    if {![$pin is_top_level_port] && [get_property $pin slack_max] >= $setup_floor} {
      lappend chosen [sta::sta_to_db_pin $pin]
    }
  }
  set count 0
  foreach iterm $chosen {
    ::hold_class_count $iterm
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $hold_master "endpoint_hold_$inserted"]
    set delayed [odb::dbNet_create $block "endpoint_hold_net_$inserted"]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr inserted
    incr count
  }
  if {$count == 0} {
    break
  }
  utl::info FLW 955 "round $round: $count endpoints delayed by one more buffer"
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 956 "$inserted hold buffers in front of endpoints"
dict for {class count} $::hold_classes {
  utl::info FLW 953 "hold buffers at the tree by endpoint class: $class $count"
}
