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

# Capacitance read by the repair after global routing
# GRT_CAP_SCALE multiplies the routing layers' capacitance of the
# platform's setRC.tcl for the global-route estimate of the stage's own
# repair. On r81's walk the global routes read -59.4 ps where the same
# netlist reads -173.3 ps routed under sign-off's extraction, the miss
# table's nets carrying 20 to 35% more capacitance routed; with 1.25 times
# the capacitance they read -172.9 ps, with the same endpoints at their
# head (runs section 2.63). Only the global-route stage scales: the ECO
# sources this script too (global_route_helper is the stage's own
# procedure), and detailed routing and extraction read the technology.
if {[env_var_exists_and_non_empty GRT_CAP_SCALE] && [info procs ::global_route_helper] ne ""} {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set scaled 0
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $::env(GRT_CAP_SCALE)}]
      incr scaled
    }
  }
  close $rc_file
  if {!$scaled} {
    error "pre_route: no layer capacitance in $::env(PLATFORM_DIR)/setRC.tcl to scale"
  }
  puts "pre_route: capacitance of $scaled layers scaled by $::env(GRT_CAP_SCALE) for the global-route repair"
}
