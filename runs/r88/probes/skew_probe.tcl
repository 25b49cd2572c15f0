# Probe of run r88 (runs/README.rst section 2.63), run by the flow's 'run' target with RUN_SCRIPT in
# the eco variant; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_round1.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco_round1.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
proc summary {when} {
  puts [format "skew: %s: setup %.1f ps, tns %.1f ns, %d failing; hold %.1f ps, %d failing" $when \
    [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]]
}
summary "as routed"
foreach b {delaybuf_56_clk delaybuf_55_clk delaybuf_54_clk} {
  remove_buffers $b
  summary "without $b"
  report_checks -path_delay max -group_path_count 1 -digits 1 -corner slow -format end
  report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast -format end
}
