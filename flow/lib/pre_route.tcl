# ============================================================================
# pre_route.tcl : layer capacity and repair before global routing
# ============================================================================

source $::env(FLOW_LIB)/repair.tcl

# Capacity held back by layer
# The placer has read the platform's flat adjustment by now, so these values
# change only where global routing sends the wires.
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Spacing rule kept only on the named clock nets
# Global routing restarts its overflow iterations each time it drops the
# rule from one congested clock net, so a level with many gated clock
# roots in a crowded area would route for hours.
if {[info exists ::env(KEEP_CLOCK_NDR)]} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set keep 0
    foreach pattern $::env(KEEP_CLOCK_NDR) {
      if {[string match $pattern [$net getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "pre_route: spacing rule taken off $cleared clock nets"
}
