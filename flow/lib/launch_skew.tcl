# ============================================================================
# launch_skew.tcl : earlier clocks for registers that launch failing paths
# ============================================================================

# On the walk's routed database of run r92, 2,270 of the 2,711 failing setup
# paths started at two slot-state registers of the fill buffer, which their
# leaf clocked 33 ps after the free registers' mean, with 73 and 119 ps of
# setup slack at their data inputs (runs/r96/l2c_walk_launch.txt). Moved
# earlier by new buffers on the routed tree, they read worse once routed,
# since the new loads sat off the tree's routes and slowed whole branches
# (runs r97 and r101). Here the move is made at the tree stage, where
# global and detailed routing follow it and the placement estimate already
# counts the wire to a moved pin.
#
# On the walk's tree (run r105) it moved 39 registers and the worst slack
# before the repair went from -160.4 to -159.9 ps (TNS -59.0 to -57.1 ns);
# after the tree's drivers were sized (flow/lib/tree_drivers.tcl) it took
# the worst slack from -137.0 to -141.6 ps. The walk does not set it.
#
# A free register whose outgoing paths fail setup takes its clock from a net
# of its own tree (never through a clock gate) that comes earlier, by at
# most what its data inputs' setup slack allows less SETUP_MARGIN, and what
# the hold slack of the paths it launches allows less HOLD_MARGIN, and by
# no more than half the difference between its incoming and outgoing slack.
# A register with a path from an input or to an output stays within FLOOR
# ps of the free registers' mean, which sign-off's port skew limit bounds;
# the others within twice that. A net takes at most MAX_LOADS moved pins,
# none from more than MAX_UM away, and none whose driver's edge is over
# 50 ps already; a micron of wire counts as 0.5 ps of
# arrival error, as for the gates (flow/lib/balance_gates.tcl).

# Registers with a path from an input port into their data input, or to an
# output port; the scan enable, which reaches every scan flop, does not count
proc launch_skew_port_registers {} {
  set cells [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [string match */D [get_full_name $pin]]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1000000] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

proc launch_skew_pins {inst names kind} {
  set slack 1e9
  foreach pin $names {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set slack [expr {min($slack, [pin_slack [$inst getName]/$pin $kind])}]
    }
  }
  return $slack
}

proc skew_launch_registers {clock_port setup_margin hold_margin floor max_loads max_um passes} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set root  [[$block findBTerm $clock_port] getNet]
  set taken [dict create]
  set moved_total 0
  estimate_parasitics -placement
  set ports [launch_skew_port_registers]
  puts "launch skew: [dict size $ports] registers with a port path"

  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set nets [tree_nets $root]
    set registers [register_clock_pins $nets]
    set mean [mean_arrival $registers]

    set candidates {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
          lassign [lrange [$iterm getAvgXY] 1 2] x y
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          # A net whose edge is already slow takes no more load
          if {[get_property $pin slew_max_rise] > 50} {
            continue
          }
          lappend candidates [list $net [get_property $pin arrival_max_rise] $x $y]
        }
      }
    }

    # Registers whose outgoing paths fail, worst first
    set launches {}
    foreach inst $registers {
      set outgoing [launch_skew_pins $inst {Q QN} max]
      if {$outgoing < 0} {
        lappend launches [list $inst $outgoing]
      }
    }
    set launches [lsort -real -index 1 $launches]

    set moves {}
    foreach launch $launches {
      lassign $launch inst outgoing
      set incoming [launch_skew_pins $inst {D SI SE} max]
      set hold     [launch_skew_pins $inst {Q QN} min]
      set arrival  [clock_pin_arrival $inst CLK]
      set port     [dict exists $ports [string map {\\ {}} [$inst getName]]]
      set lowest   [expr {$mean - ($port ? $floor : 2 * $floor)}]
      set shift [expr {min(-$outgoing, ($incoming - $outgoing) / 2.0, $incoming - $setup_margin,
                           $hold - $hold_margin, $arrival - $lowest)}]
      if {$shift < 5} {
        continue
      }
      set wanted [expr {$arrival - $shift}]
      set clock_in [$inst findITerm CLK]
      lassign [lrange [$clock_in getAvgXY] 1 2] x y

      set best      [$clock_in getNet]
      set best_cost $shift
      foreach candidate $candidates {
        lassign $candidate net net_arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / $dbu}]
        if {$distance > $max_um || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $max_loads} {
          continue
        }
        # The pin reads the net's arrival and its wire's; never later than now
        set reached [expr {$net_arrival + 0.5 * $distance}]
        if {$reached > $arrival - 5} {
          continue
        }
        set cost [expr {abs($reached - $wanted)}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq [$clock_in getNet]} {
        continue
      }
      dict incr taken [$best getName]
      lappend moves [list $clock_in $best [format "%s outgoing %.1f, incoming %.1f, hold %.1f, clock %.1f, wanted %.1f ps earlier, to %s" \
        [$inst getName] $outgoing $incoming $hold $arrival $shift [$best getName]]]
    }

    foreach move $moves {
      lassign $move clock_in net note
      puts "launch skew: pass $pass: $note"
      $clock_in disconnect
      $clock_in connect $net
    }
    puts [format "launch skew: pass %d: %d of %d launching registers moved earlier, free registers' mean %.1f ps" \
      $pass [llength $moves] [llength $launches] $mean]
    incr moved_total [llength $moves]
    if {![llength $moves]} {
      break
    }
  }
  estimate_parasitics -placement
  puts "launch skew: $moved_total registers moved"
}
