# ============================================================================
# grt_repair.tcl : slew, setup and hold repair on the global routes, in a
#                  session of its own between global and detailed routing
# ============================================================================
#
# Reads RESULTS_DIR/5_1_grt.odb, repairs it on global-route parasitics with
# the routing layers' capacitance scaled by GRT_CAP_SCALE, routes the changed
# nets again and writes 5_1_grt.odb and route.guide back, marked on the block
# so that a second call leaves the database alone.
#
# The flow's global-route step runs its repair with the router outside its
# incremental mode, and there the walk's slew repair worked through about
# 610 nets a minute (runs r86 and r91). In a session of its own, with the
# router in incremental mode from before the first change, the same repair
# on the same routes fixed all 554 slew violators in under a minute (runs
# section 2.63).
#
# On r81's walk the global routes read -59.4 ps where the same netlist read
# -173.3 ps routed under sign-off's extraction, the miss table's nets
# carrying 20 to 35% more capacitance once routed; with 1.25 times the
# layers' capacitance the global routes read -172.9 ps with the same
# endpoints at their head. The scale applies to this session's estimate
# alone: detailed routing and every extraction read the technology.
#
# Settings:
#   GRT_CAP_SCALE               factor on each layer's capacitance of the
#                               platform's setRC.tcl (required)
#   GRT_REPAIR_MAX_ITERATIONS   the setup repair's -max_iterations, which
#                               bounds its first phase only (run r92)
#   TNS_END_PERCENT             share of failing endpoints that the setup
#                               repair works on
#   HOLD_SLACK_MARGIN           hold margin of the hold repair, in ps

source $::env(SCRIPTS_DIR)/load.tcl

proc grt_repair_report {when} {
  puts [format "grt_repair: %s: setup %.1f ps worst, tns %.1f ns, %d endpoints failing; hold %.1f ps worst, %d endpoints failing; %d slew and %d capacitance violators" \
    $when [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] \
    [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc grt_repair {} {
  foreach name {GRT_CAP_SCALE GRT_REPAIR_MAX_ITERATIONS TNS_END_PERCENT HOLD_SLACK_MARGIN} {
    if {![env_var_exists_and_non_empty $name]} {
      error "grt_repair: $name is not set"
    }
  }
  load_design 5_1_grt.odb 5_1_grt.sdc
  set block [ord::get_db_block]

  # A database that this step has written is left alone.
  set mark [odb::dbStringProperty_find $block grt_repair]
  if {$mark ne "NULL"} {
    puts "grt_repair: 5_1_grt.odb was repaired already ([$mark getValue]), nothing to do"
    return
  }

  # Port budgets count from the mean clock arrival of the built tree.
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # Scaled layer capacitance, from the platform's own table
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
    error "grt_repair: no layer capacitance in $::env(PLATFORM_DIR)/setRC.tcl to scale"
  }
  puts "grt_repair: capacitance of $scaled layers scaled by $::env(GRT_CAP_SCALE)"

  log_cmd estimate_parasitics -global_routing
  grt_repair_report before

  # Every change from here on is routed incrementally.
  log_cmd global_route -start_incremental

  log_cmd repair_design -verbose
  grt_repair_report "after the design repair"

  log_cmd repair_timing -setup -verbose -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
    -max_iterations $::env(GRT_REPAIR_MAX_ITERATIONS)
  grt_repair_report "after the setup repair"

  if {[catch {log_cmd repair_timing -hold -verbose -hold_margin $::env(HOLD_SLACK_MARGIN) \
                -max_buffer_percent 40} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "grt_repair: hold repair stopped at the buffer limit"
  }
  grt_repair_report "after the hold repair"

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  log_cmd detailed_placement
  check_placement -verbose

  set res_aware ""
  append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  log_cmd global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt

  log_cmd estimate_parasitics -global_routing
  grt_repair_report after

  # Detailed routing reads each net's guides from the database: a signal
  # net with two or more pins and no guide would go unrouted.
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "grt_repair: [llength $unguided] nets have no routing guide, among them [lrange $unguided 0 9]"
  }

  odb::dbStringProperty_create $block grt_repair \
    "scale $::env(GRT_CAP_SCALE), setup repair -max_iterations $::env(GRT_REPAIR_MAX_ITERATIONS)"
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
}

grt_repair
