# ============================================================================
# eco.tcl : setup and hold repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  error "eco: no routed database at $::env(RESULTS_DIR)/5_route.odb"
}

# Parasitics to a SPEF file
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Slack summary
proc report_eco_slack {when} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts [format "eco: %s: setup %.1f ps worst, %d endpoints failing; hold %.1f ps worst, %d endpoints failing" \
    $when [worst_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]]
}

# Port budgets count from the mean clock arrival, which the written SDC of
# the routed database holds as the reference pin that the flow picked with
# its own estimates. Where the level asks (ECO_SOURCE_SDC), the project's
# SDC is read again with the tree marked as built, so that the pin is
# picked on sign-off's parasitics as sign-off picks it, and the parasitics
# are read again after it (its set_load). In run r66 the top's round held
# the inputs to u_merge/g_queue[3].u_queue/g_entry[2].stored[60]'s clock,
# 9.4 ps after sign-off's reference at FF, and its hold repair, estimated
# at +4.0 ps, read -14.7 ps at the req_data inputs once routed.
proc read_mean_sdc {spef_files} {
  if {![env_var_exists_and_non_empty ECO_SOURCE_SDC] || !$::env(ECO_SOURCE_SDC)} {
    return
  }
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  puts "eco: the project's SDC read again at this layout's mean clock arrival"
}

# Repair past the buffer limit
proc repair_within_limit {args} {
  if {[catch {log_cmd repair_timing {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: repair stopped at the buffer limit"
  }
}

# Cell and net snapshots
proc place_of {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Two masters share a footprint when their size and every pin's shapes
# agree, as the threshold-voltage flavors of one ASAP7 cell do.
proc same_footprint {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  if {[llength [$a getMTerms]] != [llength [$b getMTerms]]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL" || [shapes_of $mterm] ne [shapes_of $other]} {
      return 0
    }
  }
  return 1
}

proc shapes_of {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wires_of {inst} {
  set wires {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend wires [$net getName] [expr {[$net getWire] ne "NULL"}]
    }
  }
  return $wires
}

# ----------------------------------------------------------------------------
# Routed database and parasitics
# ----------------------------------------------------------------------------
# OpenRCX reorders the wires that it reads, and the router then finds pins
# of those nets unreached (DRT-0206). The extraction before repair runs in
# an OpenROAD of its own, this script again with ECO_EXTRACTION set.
if {[info exists ::env(ECO_EXTRACTION)]} {
  load_design 5_route.odb 5_route.sdc
  extract_to $::env(ECO_EXTRACTION)
  if {[info exists ::env(ECO_REPORT)]} {
    set_propagated_clock [all_clocks]
    set spef_files {}
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_EXTRACTION)
      lappend spef_files $corner $::env(ECO_EXTRACTION)
    }
    read_mean_sdc $spef_files
    report_eco_slack after
    puts [format "eco: after: %d slew and %d capacitance violators" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  exit
}

# A round of threshold-voltage swaps alone is applied in an OpenROAD of its
# own that reads only the database: in the session that timed it, the global
# router watches the database and each swap marks its nets for rerouting.
# The flavors of one ASAP7 cell share their footprint and pins, so the
# swapped cells keep their wires.
if {[info exists ::env(ECO_SWAPS)]} {
  read_db $::env(RESULTS_DIR)/5_route.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps [open $::env(ECO_SWAPS)]
  set count 0
  foreach line [split [read $swaps] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "eco: swap of $name to $master names no cell or master"
    }
    set wires_before [wires_of $inst]
    if {![$inst swapMaster [$db findMaster $master]]} {
      error "eco: $name could not take $master"
    }
    if {[wires_of $inst] ne $wires_before} {
      error "eco: $name lost wires in its swap to $master"
    }
    incr count
  }
  close $swaps
  write_db $::env(RESULTS_DIR)/5_route.odb
  puts "eco: $count cells swapped in the routed database"
  exit
}

# ----------------------------------------------------------------------------
# Detailed route, in a session of its own
# ----------------------------------------------------------------------------
# ECO_ROUTE names the placed database with its global routes, and
# ECO_CLEAR the nets whose wires are cleared first. The routed, filled
# database is written to 5_route.odb.
if {[info exists ::env(ECO_ROUTE)]} {
  read_db $::env(ECO_ROUTE)
  set block [ord::get_db_block]
  if {$::env(ECO_CLEAR) eq "*"} {
    set cleared 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: every net loses its wires ($cleared), and the global routes stay"
    set ::env(ECO_CLEAR) {}
  }
  foreach name $::env(ECO_CLEAR) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to clear"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: $name loses its wires"
    }
  }

  # Router arguments as ORFS builds them
  set route_args ""
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append route_args " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
  } else {
    lappend route_args -drc_report_iter_step 5
  }
  # The nets behind a stop go to a file for the next attempt
  if {[catch {tee -variable route_log [list log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze.log {*}$route_args]} message]} {
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    foreach {line net} [regexp -all -inline {checkConnectivity break, net (\S+)} $route_log] {
      lappend nets $net
    }
    set file [open $::env(ECO_STOPS) w]
    puts $file [join [lsort -unique $nets] "\n"]
    close $file
    error $message
  }

  if {![design_is_routed]} {
    error "eco: design has unrouted nets"
  }

  # Markers left
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
  puts "eco: detailed routing ended with $markers markers"

  # Fillers and supply pins
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Route attempts and the result's timing
# ----------------------------------------------------------------------------
# The repair session writes the placed database and ends, so that its
# memory is free for the router. ECO_DRIVER then runs each attempt in an
# OpenROAD of its own from that database, so that each starts from the same
# wires: in run r47 a second attempt in the session whose first had stopped
# on DRT-1231 ended with the clk_reg trunk broken (DRT-0206). The router can
# stop with DRT-1231, a pin without access, on a net that kept its wires
# beside a cell that moved, or with DRT-0206 on a net whose kept wires it
# broke. Those nets lose their wires as well and the route starts again, up
# to six times. On the reduced bank each of three rounds found a new such
# pin (runs r45 and r55), so from the third cleared net on every wire is
# cleared and the route runs whole on the global routes.
if {[info exists ::env(ECO_DRIVER)]} {
  set placed $::env(RESULTS_DIR)/5_4_eco_placed.odb
  if {![file exists $placed]} {
    puts "eco: no placed database, the round changed no wire"
    exit
  }
  # Nets cleared by earlier attempts, kept so that a stopped driver can be
  # started again where it left off
  set stops   $::env(RESULTS_DIR)/5_4_eco_stops.txt
  set listing $::env(RESULTS_DIR)/5_4_eco_cleared.txt
  set cleared {}
  if {[file exists $listing]} {
    set file [open $listing]
    set cleared [split [string trim [read $file]] "\n"]
    close $file
  }
  for {set attempt 1} {1} {incr attempt} {
    file delete $stops
    set ::env(ECO_ROUTE) $placed
    set ::env(ECO_CLEAR) [expr {[llength $cleared] >= 3 ? "*" : $cleared}]
    set ::env(ECO_STOPS) $stops
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] \
                         >@ stdout 2>@ stderr} message]
    unset ::env(ECO_ROUTE) ::env(ECO_CLEAR) ::env(ECO_STOPS)
    if {!$failed} {
      break
    }
    set new {}
    if {[file exists $stops]} {
      set file [open $stops]
      foreach net [split [string trim [read $file]] "\n"] {
        if {$net ne "" && $net ni $cleared} {
          lappend new $net
        }
      }
      close $file
    }
    if {$new eq "" || $attempt == 6} {
      error "eco: detailed route attempt $attempt failed: $message"
    }
    puts "eco: route attempt $attempt stopped; [join $new {, }] lose their wires for the next"
    lappend cleared {*}$new
    set file [open $listing w]
    puts $file [join $cleared "\n"]
    close $file
  }

  # The extraction comes after the result is written, because it reorders
  # the wires.
  set ::env(ECO_EXTRACTION) $::env(RESULTS_DIR)/5_4_eco_after.spef
  set ::env(ECO_REPORT) 1
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  exit
}

load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Sign-off's parasitics by corner
set spef_files {}
foreach corner $::env(CORNERS) {
  set variable ECO_SPEF_[string toupper $corner]
  if {[env_var_exists_and_non_empty $variable]} {
    lappend spef_files $corner $::env($variable)
  }
}

# The kit's rules hold one process corner, so one extraction serves every
# timing corner.
if {$spef_files eq ""} {
  set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set ::env(ECO_EXTRACTION) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACTION)
  foreach corner $::env(CORNERS) {
    lappend spef_files $corner $spef
  }
} elseif {[llength $spef_files] != 2 * [llength $::env(CORNERS)]} {
  error "eco: parasitics given for some corners of $::env(CORNERS), not all"
}
foreach {corner spef} $spef_files {
  read_spef -corner $corner $spef
}

read_mean_sdc $spef_files

report_eco_slack before

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
remove_fillers

# Cells and pins before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [place_of $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}

# Level's global routing settings
source_step_tcl PRE GLOBAL_ROUTE

# The incremental route starts before repair. The repair's own incremental
# routing finds the global router without its grid otherwise, and its first
# pin swap crashes there.
global_route -start_incremental

# Cell choice and padding
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# ECO_SEQUENCE narrows the setup repair's moves. With vt_swap alone every
# change keeps its cell's footprint, so no wire is touched, no hold buffer
# is added and the round ends after the swaps. With none, the round repairs
# slew, capacitance and hold only, and leaves setup to a round of swaps on
# its routed result. With skew, the registers that launch failing paths
# take earlier clocks (flow/lib/eco_skew.tcl), and the round then repairs
# as with none.
set eco_sequence [expr {[env_var_exists_and_non_empty ECO_SEQUENCE] ? $::env(ECO_SEQUENCE) : "vt_swap,sizeup,swap,sizedown"}]
set swaps_only [expr {$eco_sequence eq "vt_swap"}]
set skew_round [expr {$eco_sequence eq "skew"}]
set setup_repair [expr {$eco_sequence ni {none skew}}]

if {$skew_round} {
  source $::env(FLOW_LIB)/eco_skew.tcl
  eco_skew_clocks BUFx12_ASAP7_75t_SL 28 10 45 8 16 2 0.3
  # The enable repeaters are left out: once routed in r97, the path from
  # place9303 to g_entry[1]'s gate took 100 ps through its repeater,
  # against 31 ps of last net before (runs section 2.65).
  report_eco_slack "after earlier clocks, new nets without wire"
  eco_skew_worst 12
}

# Slew and capacitance
# The flow's repair read placement estimates, and the routed nets of the
# walk (99 pins at SS, run r56) and of the top (364) then broke sign-off's
# 320 ps slew limit. The margins leave room for the wires that this round
# changes. At the top the repair rebuffered 379 nets and resized 277 cells
# (run r64), and the round's reroute then took some spine nets on detours
# five times their length (fill_addr[20]: 1,497 um against 287 um, -2.28
# ns), so the top's rounds leave it out (ECO_REPAIR_DESIGN = 0).
set eco_repair_design [expr {![env_var_exists_and_non_empty ECO_REPAIR_DESIGN] || $::env(ECO_REPAIR_DESIGN)}]
if {!$swaps_only && $eco_repair_design} {
  set eco_slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 15}]
  set eco_cap_margin  [expr {[env_var_exists_and_non_empty ECO_CAP_MARGIN] ? $::env(ECO_CAP_MARGIN) : 15}]
  set slew_before [sta::max_slew_violation_count]
  set cap_before  [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_electrical_before.rpt
  log_cmd repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_electrical_after.rpt
  puts [format "eco: slew and capacitance: %d and %d violators before repair, %d and %d after" \
    $slew_before $cap_before [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Setup repair adds no buffer. Rebuffering builds its trees from global
# routes, which a routed database lacks (RSZ-0075) or holds in part, where
# the stage stops (RSZ-0074).
# The margins are the ECO's own. On r21's bank the flow's 15 ps hold margin
# added 282 hold buffers where hold already passed, and the setup repair
# estimated at +3.4 ps read -24.5 ps once the changed nets were routed
# (run r24), so setup is repaired with room for the new wires and hold only
# to a small margin.
set eco_setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 20}]
set eco_hold_margin  [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 4}]

if {$setup_repair} {
  set setup_args [list -setup -sequence $eco_sequence -verbose -setup_margin $eco_setup_margin]
  # In a round of swaps alone the repair's pin swaps and its other moves
  # outside the sequence would change wires, so they are left out of the
  # repair itself: r87's third round swapped pins on 14 cells besides its
  # 473 threshold-voltage swaps, and read -95.2 ps in its estimate against
  # -132.6 ps with the swaps alone applied.
  if {$swaps_only} {
    lappend setup_args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  append_env_var setup_args TNS_END_PERCENT -repair_tns 1
  repair_within_limit {*}$setup_args
}

# Hold repair
if {!$swaps_only} {
  set hold_args [list -hold -verbose -setup_margin 0 -hold_margin $eco_hold_margin]
  repair_within_limit {*}$hold_args
}

report_eco_slack "after repair, changed nets estimated"

# A round of swaps alone: the swaps are written out, applied to the routed
# database by a session of their own, and the result is timed with its new
# extraction. Fillers and wires stay as they were.
if {$swaps_only} {
  set db [ord::get_db]
  set swaps_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
  set swaps [open $swaps_file w]
  set count 0
  set twins 0
  set resizes_left 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      error "eco: a round of swaps added $name"
    }
    set before [lindex [dict get $cells_before $name] 0]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    # The repair's threshold-voltage move may take another size as well
    # (r87: a BUFx2 in LVT became a BUFx3 in SLVT), since the kit's Liberty
    # gives no footprints. Such a cell takes its own size in the flavor
    # that the repair chose, and a pure resize is left out. The timing
    # after the round is read from the applied swaps' new extraction.
    set master [$inst getMaster]
    if {![same_footprint [$db findMaster $before] $master]} {
      set twin {}
      if {[regexp {_ASAP7_75t_([A-Z]+)$} $after -> flavor]} {
        set twin [regsub {_ASAP7_75t_[A-Z]+$} $before "_ASAP7_75t_$flavor"]
      }
      set master [expr {$twin eq "" || $twin eq $before ? "NULL" : [$db findMaster $twin]}]
      if {$master eq "NULL" || ![same_footprint [$db findMaster $before] $master]} {
        incr resizes_left
        continue
      }
      set after $twin
      incr twins
    }
    puts $swaps [list $name $after]
    incr count
  }
  close $swaps
  puts "eco: $count cells swapped within their footprint, $twins of them in their own size where the repair also resized them; $resizes_left resizes left out"
  set ::env(ECO_SWAPS) $swaps_file
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_SWAPS)
  # The result is timed in the extraction's own session, from the database
  # as written: this session still holds the repair's pin swaps and the
  # sizes that were left out, which read 5.0 ps and 441 endpoints better
  # than the applied swaps on r85's routed walk (r88).
  set ::env(ECO_EXTRACTION) $::env(RESULTS_DIR)/5_4_eco_after.spef
  set ::env(ECO_REPORT) 1
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACTION) ::env(ECO_REPORT)
  exit
}

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Unchanged cells held in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Where the gaps between locked cells are too small for a new cell, the
# placement runs again with every cell free, and neighbours move as little
# as it takes.
set placed [expr {![catch {log_cmd detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$placed} {
  puts "eco: placement with unchanged cells locked failed ($message), placing again with all cells free"
  log_cmd detailed_placement
}
check_placement -verbose

# Cells the round changed
set added 0
set resized 0
set moved 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne [place_of $inst]} {
    incr moved
  } else {
    continue
  }
  dict set changed $name 1
}
# Cells removed
set removed 0
foreach name [dict keys $cells_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The repair's incremental route has dropped the wires of the nets that it
# changed, and this catches the rest, such as those of moved cells.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {$dirty} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# The router broke the kept wires of the clk_reg trunk, which keeps the
# tree's double spacing, in two runs of the top's round (r47 and r51, the
# second from a fresh session), so every net with a non-default rule is
# routed again whole.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    puts "eco: [$net getName] keeps its rule and is routed again whole"
  }
}

# Scan-enable leaf nets
# In run r85 the walk's first round stopped twice on DRT-1231 (a pin
# without access point), each time at a flop's SE pin on a leaf net of the
# scan-enable tree that the round had not touched, and the third attempt
# then routed every net again, which cost 150 ps of setup against the
# round's estimate. With ECO_CLEAR_SCAN_ENABLE, every net that reaches a
# scan flop's SE pin loses its wires before the first attempt. These nets
# are held constant in every functional mode.
if {[env_var_exists_and_non_empty ECO_CLEAR_SCAN_ENABLE] && $::env(ECO_CLEAR_SCAN_ENABLE)} {
  set scan_enable_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        incr scan_enable_nets
        break
      }
    }
  }
  puts "eco: $scan_enable_nets scan-enable leaf nets lose their wires"
}

# Nets left to route
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed"
puts "eco: $unrouted nets to route, $rerouted of them cleared after placement"

global_route -end_incremental

# The route and the result's timing follow in the ECO_DRIVER session.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
