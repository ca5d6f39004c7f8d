# ROUTED VIEWS FOR THE TOP
# VIEW=lef writes the abstract. VIEW=ss, tt or ff loads that corner alone, extracts the routed
# database, and writes the SPEF, the timing figures, the registers' mean clock arrival and the timing model
# (flow/common/views_model.tcl and views_liberty.py).

source flow/common/load_level.tcl
set view $::env(VIEW)
set handoff $::work/$::level/handoff
set views $::work/views
file mkdir $handoff $views

if {$view eq "lef"} {
  read_db $::results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/$::level.lef
  exit
}

# EXTRACTION
::read_corner $view
read_db $::results/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $handoff/${::level}_$view.spef
read_spef $handoff/${::level}_$view.spef

# CONSTRAINTS
# The views' copy of the functional SDC has no set_driving_cell, because write_timing_model would count
# the clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $handoff/${::level}_views.sdc
set_propagated_clock [all_clocks]

# FIGURES
set arrival [mean_clock_arrival clk]
set summary [open $handoff/timing_$view.txt w]
foreach {label value} [list \
  setup_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}] \
  setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  hold_wns_ps [expr {[sta::worst_slack_cmd min] * 1e12}] \
  hold_tns_ps [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
  mean_clock_arrival_ps $arrival] {
  puts [format "%-4s %-22s %9.1f" $view $label $value]
  puts $summary [format "%-4s %-22s %9.1f" $view $label $value]
}
close $summary
set output [open $handoff/insertion_$view.txt w]
puts $output [format "%-4s %6.1f ps" $view $arrival]
close $output
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TIMING MODEL
# Measured in a session of its own, because the port delays above can't be taken back, then written as
# Liberty with a late and an early group for every arc.
exec openroad -no_init -no_splash -threads [sta::thread_count] -exit flow/common/views_model.tcl >@ stdout 2>@ stderr
# A pin's capacitance is lumped, so each clock pin's margin counts a BUFx12 driving it, as the top's trunk
# does, and each input of a combinational arc a BUFx2, the top's port driver.
set buffers $::platform/lib/NLDM/asap7sc7p5t_INVBUF_%s_[string toupper $view]_nldm_220122.lib.gz
exec python3 flow/common/views_liberty.py $handoff/${::level}_${view}_model.txt $views/${::level}_$view.lib \
  --clock-driver [format $buffers LVT]:BUFx12_ASAP7_75t_L --data-driver [format $buffers RVT]:BUFx2_ASAP7_75t_R \
  --margins $handoff/${::level}_${view}_margins.txt >@ stdout 2>@ stderr
