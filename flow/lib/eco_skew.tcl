# ============================================================================
# eco_skew.tcl : earlier clocks for the registers that launch failing paths,
#                and repeaters on long clock-gate enables, on a routed database
# ============================================================================
# Sourced by eco.tcl for a round of ECO_SEQUENCE skew, after sign-off's
# parasitics are read and before the round's slew and hold repair.
#
# On r92's final database (runs/r96), 2,270 of the 2,711 failing setup paths
# start at two slot-state registers of the fill buffer, which their leaf
# clocks 58 ps after the free flops' mean, and end at clock-gate enables of
# the miss table. Each register has 73 and 119 ps of setup slack at its data
# inputs. A register that launches failing paths takes its clock from a
# buffer of its own on a net higher in its tree, when that comes nearer the
# arrival that its paths want, and never through a clock gate. The hold
# repair after the move mends the paths that it shortens.
#
# The enables of 46 failing clock gates run 50 to 130 um from their drivers
# and reach the gate with edges of 100 to 230 ps, which add to the gate's
# setup time. Each such enable gets a repeater halfway along.

# Slack in ps, with an unconstrained pin read as far from failing
proc eco_skew_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc eco_skew_pin {inst mterm} {
  return [get_pins [$inst getName]/$mterm]
}

# Mean clock arrival of the registers on the free tree of the clock port
proc eco_skew_mean_arrival {block} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [eco_skew_pin $inst CLK] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / max(1, $count)}]
}

# The buffered nets above a register's clock pin, nearest first, each with
# the arrival at its driver's output; the walk stops at a clock gate, a port
# or any cell that is not a buffer.
proc eco_skew_upstream {inst} {
  set levels {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set input_driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set input_driver $iterm
      }
    }
    if {$input_driver eq "NULL"} {
      break
    }
    set up [$input_driver getInst]
    if {![regexp {^BUF} [[$up getMaster] getName]]} {
      break
    }
    set arrival [get_property [eco_skew_pin $up [[$input_driver getMTerm] getName]] arrival_max_rise]
    lappend levels [list $input $arrival [$input_driver getAvgXY]]
    set net $input
  }
  return $levels
}

proc eco_skew_by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# A register with a path from an input port or to an output port: sign-off
# holds these within its port skew limit of the mean arrival.
proc eco_skew_port_register {inst} {
  # The data input only: the scan enable port reaches every scan flop.
  if {[$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
    if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to [eco_skew_pin $inst D] -path_delay max -group_path_count 1]]} {
      return 1
    }
  }
  return [expr {[llength [find_timing_paths -from [get_cells [$inst getName]] -to [all_outputs] -path_delay max -group_path_count 1]] > 0}]
}

# Registers that launch failing setup paths, with the worst slack of each.
# With 20 paths an endpoint, r97's eighth pass still found 21 registers
# to move, since the 96 slot-state registers reach the same enables.
proc eco_skew_launches {} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 100 -slack_max 0] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set slack [get_property $path slack]
    if {![dict exists $worst $cell] || $slack < [dict get $worst $cell]} {
      dict set worst $cell $slack
    }
  }
  return $worst
}

# Earlier clocks. BUFFER is the new clock buffer's master and DELAY its
# delay in ps as the choice counts it; MARGIN is kept at each register's
# data inputs; FLOOR bounds the new arrival below the free flops' mean, so
# that a port register stays inside the port skew limit, and twice FLOOR
# bounds it for other registers; PASSES bounds the
# searches for launching registers, and GROUP the registers on one new
# buffer. MAX_LOADS new buffers at most hang on one net of the tree, and
# the estimate counts WIRE ps a um from that net's driver to the register:
# in r97, 20 new buffers on clknet_5_1_0_clk_regs took its load from 46.7
# to 71.5 fF and the edge at its far buffers to 237 ps once routed, which
# the estimate, with no wire for the new pins, had not seen (-31.7 ps
# estimated, -223.4 ps routed).
proc eco_skew_clocks {buffer delay margin floor passes group max_loads wire} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $buffer]
  if {$master eq "NULL"} {
    error "eco skew: no master $buffer"
  }
  set mean [eco_skew_mean_arrival $block]
  # The timer's names carry no escapes
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set moved 0
  set buffers 0
  set loads [dict create]
  set seen [dict create]
  # Each pass finds the launches anew: the paths that the timer lists for
  # an endpoint can all start at one register, and the next register shows
  # only once the first has moved.
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set launches [eco_skew_launches]
    puts [format "eco skew: pass %d, %d registers launch failing paths; free flops' mean arrival %.1f ps" $pass [dict size $launches] $mean]
    set moved_before $moved
    foreach cell [dict keys $launches] {
      if {[dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      set inst [expr {[dict exists $by_name $cell] ? [dict get $by_name $cell] : "NULL"}]
      if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        puts "eco skew: $cell is not a register, left alone"
        continue
      }
      set need [expr {-[dict get $launches $cell] + 5}]
      set room 1e9
      foreach iterm [$inst getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $mterm ne "CLK"} {
          set room [expr {min($room, [eco_skew_slack [eco_skew_pin $inst $mterm] max])}]
        }
      }
      # The new arrival may come as early as the data inputs' slack less the
      # margin allows, and no earlier than the floor; within that, the level
      # whose estimate comes nearest the arrival that the worst path wants
      set arrival [get_property [eco_skew_pin $inst CLK] arrival_max_rise]
      set bound [expr {[eco_skew_port_register $inst] ? $floor : 2 * $floor}]
      set earliest [expr {max($arrival - ($room - $margin), $mean - $bound)}]
      set target [expr {max($arrival - $need, $earliest)}]
      if {$arrival - $earliest < 5} {
        puts [format "eco skew: %s needs %.1f ps, room %.1f ps, left alone" $cell $need $room]
        continue
      }
      set best {}
      set best_cost 1e9
      # One new buffer, or two or three in a row where one would come too
      # early
      lassign [$inst getLocation] rx ry
      foreach level [eco_skew_upstream $inst] {
        lassign $level net level_arrival driver_xy
        # A source net takes at most LOADS new buffers, and the wire from
        # its driver to the register counts at WIRE ps a um
        if {[dict exists $loads [$net getName]] && [dict get $loads [$net getName]] >= $max_loads} {
          continue
        }
        lassign $driver_xy ok dx dy
        set reach [expr {$wire * (abs($dx - $rx) + abs($dy - $ry)) / double([$block getDbUnitsPerMicron])}]
        foreach stages {1 2 3} {
          set estimate [expr {$level_arrival + $reach + $stages * $delay}]
          if {$estimate < $earliest || $estimate > $arrival - 5} {
            continue
          }
          set cost [expr {abs($estimate - $target)}]
          if {$cost < $best_cost} {
            set best [list $net $stages $estimate]
            set best_cost $cost
          }
        }
      }
      if {$best eq ""} {
        puts [format "eco skew: %s has no level between %.1f and %.1f ps" $cell $earliest $arrival]
        continue
      }
      lassign $best net stages estimate
      lappend wanted([$net getName]|$stages) $inst
      puts [format "eco skew: %s (worst %.1f ps, data inputs %.1f ps) from %.1f ps to about %.1f ps, %d buffers from %s" \
        $cell [dict get $launches $cell] $room $arrival $estimate $stages [$net getName]]
    }
    # The registers that take one net through as many buffers share them,
    # up to GROUP to a buffer, nearest in x together, each buffer at its
    # registers' centre.
    foreach key [lsort [array names wanted]] {
      lassign [split $key |] net_name stages
      set net [$block findNet $net_name]
      set registers [lsort -command eco_skew_by_x $wanted($key)]
      for {set first 0} {$first < [llength $registers]} {incr first $group} {
        set chunk [lrange $registers $first [expr {$first + $group - 1}]]
        # A net that has taken its new buffers in this pass leaves the
        # rest to look again in the next
        if {[dict exists $loads $net_name] && [dict get $loads $net_name] >= $max_loads} {
          foreach inst $chunk {
            dict unset seen [string map {\\ {}} [$inst getName]]
          }
          continue
        }
        set sx 0
        set sy 0
        foreach inst $chunk {
          lassign [$inst getLocation] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set from $net
        dict incr loads [$net getName]
        for {set stage 1} {$stage <= $stages} {incr stage} {
          incr buffers
          set new_inst [odb::dbInst_create $block $master "eco_skew_buf_$buffers"]
          set new_net [odb::dbNet_create $block "eco_skew_clk_$buffers"]
          $new_net setSigType CLOCK
          $new_inst setLocation [expr {$sx / [llength $chunk]}] [expr {$sy / [llength $chunk]}]
          $new_inst setPlacementStatus PLACED
          [$new_inst findITerm A] connect $from
          [$new_inst findITerm Y] connect $new_net
          set from $new_net
        }
        foreach inst $chunk {
          set clock_pin [$inst findITerm CLK]
          $clock_pin disconnect
          $clock_pin connect $new_net
          incr moved
        }
      }
    }
    array unset wanted
    if {$moved == $moved_before} {
      break
    }
  }
  puts "eco skew: $moved registers clocked earlier by $buffers buffers"
  return $moved
}

# Repeaters on clock-gate enables that fail setup and run further than
# DISTANCE um from their driver
proc eco_skew_enables {buffer distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [eco_skew_pin $inst ENA]
    set slack [eco_skew_slack $pin max]
    if {$slack >= 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$enable getAvgXY] ok ex ey
    set length [expr {(abs($dx - $ex) + abs($dy - $ey)) / double($dbu)}]
    if {$length <= $distance} {
      continue
    }
    set x [expr {($dx + $ex) / 2.0 / $dbu}]
    set y [expr {($dy + $ey) / 2.0 / $dbu}]
    incr count
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list $x $y] \
      -buffer_name eco_enable_buf_$count -net_name eco_enable_$count
    puts [format "eco skew: %s/ENA (%.1f ps, %.1f um from its driver) takes a repeater at %.1f %.1f" \
      [$inst getName] $slack $length $x $y]
  }
  puts "eco skew: $count enables take a repeater"
  return $count
}

# The worst failing endpoints, each with its startpoint
proc eco_skew_worst {count} {
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
    puts [format "eco skew: worst %.1f ps, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
