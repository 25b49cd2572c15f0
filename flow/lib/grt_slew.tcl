# ============================================================================
# grt_slew.tcl : slew and capacitance repair on the global routes
# ============================================================================

# POST_GLOBAL_ROUTE_TCL of a level that skips the flow's repair after
# global routing (SKIP_INCREMENTAL_REPAIR) for the sake of its slow setup
# repair. The design repair alone runs here, on global-route parasitics,
# so that the new buffers' nets are estimated from their own global routes
# before detailed routing, and the repaired nets are routed again in the
# same incremental global route.
set grt_slew_margin [expr {[env_var_exists_and_non_empty GRT_SLEW_MARGIN] ? $::env(GRT_SLEW_MARGIN) : 15}]
set grt_cap_margin  [expr {[env_var_exists_and_non_empty GRT_CAP_MARGIN] ? $::env(GRT_CAP_MARGIN) : 15}]

estimate_parasitics -global_routing
puts [format "grt_slew: before: %d slew and %d capacitance violators, setup %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [worst_slack -max]]
global_route -start_incremental
log_cmd repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin -verbose
log_cmd detailed_placement
set res_aware {}
if {[env_var_exists_and_non_empty ENABLE_RESISTANCE_AWARE] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set res_aware -resistance_aware
}
global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_slew.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
puts [format "grt_slew: after: %d slew and %d capacitance violators, setup %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [worst_slack -max]]
