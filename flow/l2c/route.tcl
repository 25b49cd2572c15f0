# ============================================================================
# route.tcl : global routing through the spine's last overflow
# ============================================================================

source $::env(FLOW_LIB)/pre_route.tcl

# The incremental reroutes after repair go on through the overflow that the
# first route leaves, as that route does (GLOBAL_ROUTE_ARGS). Without this
# the stage stops there with GRT-0116, and the detailed router is left to
# clear the last tracks at the banks' corners.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}
