# Probe of run r81 (runs/README.rst section 2.62), run by the flow's 'run' target with RUN_SCRIPT; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_round1.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_round1.spef }
report_worst_slack -max
report_checks -path_delay max -group_path_count 2 -fields {slew cap input_pins nets fanout} -digits 1 -corner slow
# One resize on the worst path, timed with the routed parasitics kept and
# with the resizer's own treatment of the changed nets
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set target {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match "*x1_*" $master] || [string match "*x2_*" $master]} { set target $inst }
  }
}
puts "diag: target [get_full_name $target] [get_property $target ref_name]"
report_worst_slack -max
