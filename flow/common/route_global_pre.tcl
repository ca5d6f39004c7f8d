# PORT BUDGETS ON THE GLOBAL ROUTE
# The stage's SDC names the register that the tree step found nearest the mean arrival, which the global
# route moves (14.7 ps before the mean at FF in release 1.1). Before the repair here, the SDC is read again
# on the global-route parasitics, so that the budgets count from the register nearest the mean on this
# estimate. The same input delay is replaced in place, which OpenSTA allows.
rename ::repair_design_helper ::repair_design_helper_stock
proc ::repair_design_helper {} {
  set ::clock_tree_built 1
  source $::env(REPAIR_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  foreach name [array names ::clock_arrival::chosen] {
    utl::info FLW 1009 "port budgets at global route count from $name"
  }
  foreach corner [sta::scenes] {
    utl::info FLW 1010 [format "mean clock arrival at global route, %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  ::repair_design_helper_stock
}
