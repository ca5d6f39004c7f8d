# TRIAL VIEWS
# Writes one partition view (VIEW=ss or ff) from the routed database and its extracted SPEF, with the
# views' SDC and two trial settings: an input transition on the data inputs for the setup arcs
# (INPUT_SLEW, ps, applied as -max so that the hold arcs keep the ideal edge) and a late derate
# (LATE_DERATE) that takes the place of the SDC's 1.05.

source flow/common/load_level.tcl
set view $::env(VIEW)
set out $::env(PROBE_OUT)
file mkdir $out

::read_corner $view
read_db $::results/6_final.odb
read_spef $::work/$::level/handoff/${::level}_$view.spef
set ::clock_tree_built 1
read_sdc $::work/$::level/handoff/${::level}_views.sdc
set_propagated_clock [all_clocks]

# TRIAL SETTINGS
if {[info exists ::env(INPUT_SLEW)] && $::env(INPUT_SLEW) ne ""} {
  set_input_transition -max $::env(INPUT_SLEW) [all_inputs -no_clocks]
}
if {[info exists ::env(LATE_DERATE)] && $::env(LATE_DERATE) ne ""} {
  set_timing_derate -late $::env(LATE_DERATE) -cell_delay
  set_timing_derate -late $::env(LATE_DERATE) -net_delay
}

write_timing_model -library_name ${::level}_$view $out/${::level}_$view.lib
