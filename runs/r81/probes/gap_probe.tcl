# Probe of run r81 (runs/README.rst section 2.63), run by the flow's 'run' target with RUN_SCRIPT; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
proc top_eps {n} {
  set out {}
  foreach p [find_timing_paths -path_delay max -group_path_count $n -endpoint_path_count 1 -sort_by_slack] {
    lappend out [list [get_full_name [get_property $p endpoint]] [get_property $p slack]]
  }
  return $out
}
read_spef -corner slow /work/main/build/signoff/l2c_walk.base-routed/parasitics/SS.spef
read_spef -corner fast /work/main/build/signoff/l2c_walk.base-routed/parasitics/FF.spef
puts [format "gap: routed: wns %.1f tns %.1f" [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}]]
set routed [top_eps 30]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow
report_clock_skew -setup
read_spef -corner slow /var/cache/l2c-work/diag/grt_slow.spef
read_spef -corner fast /var/cache/l2c-work/diag/grt_fast.spef
puts [format "gap: grt: wns %.1f tns %.1f" [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}]]
set grt [top_eps 30]
foreach r $routed { puts "gap: routed-top $r" }
foreach r $grt { puts "gap: grt-top $r" }
set ep [lindex $routed 0 0]
report_checks -path_delay max -to $ep -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow
report_clock_skew -setup
