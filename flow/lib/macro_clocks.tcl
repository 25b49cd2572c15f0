# ============================================================================
# macro_clocks.tcl : SRAM clock pins off the tree builder, then onto leaves
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well ahead of the flops that they talk to and costs thousands of
# hold buffers. Their clock pins are taken off before the tree is built
# and joined to the nearest leaf of the same clock afterwards.

proc detach_macro_clocks {pattern} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "macro clocks: [llength $::macro_clock_pins] SRAM clock pins detached"
}

# Nets below a clock net through the tree's buffers, never through a gate.
proc clock_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {0 0}
}

proc attach_macro_clocks {} {
  if {![info exists ::macro_clock_pins]} {
    return
  }
  # One SRAM a leaf: four SRAMs on one leaf clocked the last of them 250 ps
  # after the flops.
  set block [ord::get_db_block]
  set used  {}
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best [$block findNet $net_name]
    set best_distance inf
    foreach net [clock_leaf_nets $best] {
      if {[lsearch -exact $used [$net getName]] >= 0} {
        continue
      }
      lassign [net_driver_xy $net] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    lappend used [$best getName]
    puts "macro clocks: $inst_name/clk on [$best getName]"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock arrival against the launching registers
# ----------------------------------------------------------------------------
# The SRAM inputs ask 50 ps of hold, and a leaf of the register tree clocks
# a macro 40 to 120 ps after the registers that drive its pins, so hold
# repair pads each of its address and data pins with three to four buffers.
# Each SRAM clock pin gets a buffer of its own beside the pin instead,
# driven from the tree net whose arrival puts the macro a fixed lead ahead
# of its earliest launching register. The read data then leaves earlier as
# well, and the address and data pins keep most of the cycle for setup.

proc earliest_launch {inst_name} {
  set earliest inf
  foreach pin [get_pins $inst_name/*] {
    if {[get_property $pin direction] ne "input" || [string match */clk [get_full_name $pin]]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set clock_pin [get_pins -quiet [file dirname [get_full_name $start]]/CLK]
      if {[llength $clock_pin]} {
        set earliest [expr {min($earliest, [get_property $clock_pin arrival_max_rise])}]
      }
    }
  }
  return $earliest
}

proc balance_macro_clocks {clock_port lead} {
  if {![info exists ::macro_clock_pins]} {
    return
  }
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  estimate_parasitics -placement

  # arrival at the output of every buffered tree net's driver
  set candidates {}
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend candidates [list $net [get_property $driver arrival_max_rise] $x $y]
      }
    }
  }

  set index 0
  foreach entry $::macro_clock_pins {
    set inst_name [lindex $entry 0]
    set macro     [$block findInst $inst_name]
    set clock_pin [$macro findITerm clk]
    set wanted    [expr {[earliest_launch $inst_name] - $lead}]

    # buffer just outside the macro's pin edge, level with the pin
    lassign [lrange [$clock_pin getAvgXY] 1 2] pin_x pin_y
    set box [$macro getBBox]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
      set buffer_x [expr {[$box xMax] + 2 * $units}]
    } else {
      set buffer_x [expr {[$box xMin] - 3 * $units}]
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block sram_clock_$index]
    $leaf setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $leaf
    [$buffer findITerm Y] connect $leaf
    set buffer_in [$buffer findITerm A]
    incr index

    # Pick the source by arrival and distance, then correct it twice with
    # the delay measured from the chosen driver to the macro pin.
    set extra 30.0
    for {set round 0} {$round < 3} {incr round} {
      set best      NULL
      set best_cost inf
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $buffer_x) + abs($net_y - $pin_y)) / double($units)}]
        set cost [expr {abs($arrival + $extra + 0.2 * $distance - $wanted) + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      lassign $best net arrival net_x net_y
      if {[$buffer_in getNet] ne "NULL"} {
        $buffer_in disconnect
      }
      $buffer_in connect $net
      estimate_parasitics -placement
      set reached  [get_property [get_pins $inst_name/clk] arrival_max_rise]
      set distance [expr {(abs($net_x - $buffer_x) + abs($net_y - $pin_y)) / double($units)}]
      set extra    [expr {$reached - $arrival - 0.2 * $distance}]
    }
    puts [format "macro clocks: %s/clk at %.1f ps, wanted %.1f, from %s" \
      $inst_name $reached $wanted [$net getName]]
  }
}
