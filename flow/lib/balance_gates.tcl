# ============================================================================
# balance_gates.tcl : move clock gates to the tree net that levels their flops
# ============================================================================

# The tree builder counts a clock gate as a macro sink with no insertion
# delay, so it clocks the gate as late as a register and the gated flops
# come a whole gate and subtree after the free ones. At the top it also
# pads the gates to the partitions' latency, which put gated flops 140 ps
# after the partitions' flops at the fast corner. Each gate is moved to the
# tree net whose arrival, plus the gate's own delay to its flops, comes
# nearest the mean arrival of the free flops.

proc clock_pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF)} $master]
}

# Buffered nets below a clock net, never through a gate
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc register_clock_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_register [[$inst getMaster] getName]]} {
        lappend pins $inst
      }
    }
  }
  return $pins
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [clock_pin_arrival $inst CLK]}]
  }
  return [expr {$sum / max(1, [llength $registers])}]
}

proc balance_clock_gates {clock_port} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set root   [[$block findBTerm $clock_port] getNet]
  set nets   [tree_nets $root]
  set target [mean_arrival [register_clock_pins $nets]]
  puts "balance gates: free flops at [format %.1f $target] ps"

  # arrival at the output of each net's driver
  set candidates {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend candidates [list $net [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] $x $y]
      }
    }
  }

  set moves {}
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_in  [$inst findITerm CLK]
    set gated     [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$clock_in getNet] eq "NULL"} {
      continue
    }
    set registers [register_clock_pins [tree_nets $gated]]
    if {![llength $registers]} {
      continue
    }
    set own_delay [expr {[mean_arrival $registers] - [clock_pin_arrival $inst CLK]}]
    set wanted    [expr {$target - $own_delay}]
    lassign [lrange [$clock_in getAvgXY] 1 2] x y

    # A micron of wire is taken as worth 0.5 ps of arrival error. Nets
    # beyond 60 um, or with three gates moved onto them, are passed over,
    # because the load they gain slows every register on them.
    set best      [$clock_in getNet]
    set best_cost inf
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double([$block getDbUnitsPerMicron])}]
      if {$distance > 60 || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3} {
        continue
      }
      set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    dict incr taken [$best getName]
    lappend moves [list $clock_in $best]
  }

  foreach move $moves {
    lassign $move clock_in net
    $clock_in disconnect
    $clock_in connect $net
  }
  puts "balance gates: [llength $moves] clock gates moved"

  estimate_parasitics -placement
  puts "balance gates: free flops now at [format %.1f [mean_arrival [register_clock_pins [tree_nets $root]]]] ps"
}

# ----------------------------------------------------------------------------
# Useful skew at clock gates
# ----------------------------------------------------------------------------
# Levelled as above, a gate's clock pin comes its own delay (gate and
# subtree) before the free flops, and its enable, launched by free flops,
# loses that delay and the derate on it. Where the enable is the worse of
# the two, the gate moves later by half the difference between the gated
# flops' worst outgoing slack and the enable's slack: the enable gains what
# the gated flops' outgoing paths give, and their incoming paths gain as
# well. The move is bounded by the gated flops' incoming hold slack less a
# margin, so that it adds no hold buffer, and stops once the enable would
# have 30 ps. A gate stays where it is unless a tree net within 60 um comes
# nearer the wanted arrival; the walk's link gates sat 177 ps ahead of the
# flops launching their enables (run r41).

proc pin_slack {pin kind} {
  set slack [get_property [get_pins $pin] slack_$kind]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc skew_clock_gates {clock_port hold_margin} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set root [[$block findBTerm $clock_port] getNet]
  set candidates {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lappend candidates [list $net [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] $x $y]
      }
    }
  }

  set moves {}
  set taken [dict create]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_in [$inst findITerm CLK]
    set gated    [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [$clock_in getNet] eq "NULL"} {
      continue
    }
    set registers [register_clock_pins [tree_nets $gated]]
    if {![llength $registers]} {
      continue
    }
    incr gates
    set enable [pin_slack [$inst getName]/ENA max]
    set outgoing 1e9
    set incoming_hold 1e9
    foreach register $registers {
      set name [$register getName]
      foreach pin {QN Q} {
        if {[$register findITerm $pin] ne "NULL"} {
          set outgoing [expr {min($outgoing, [pin_slack $name/$pin max])}]
        }
      }
      set incoming_hold [expr {min($incoming_hold, [pin_slack $name/D min])}]
    }
    if {$enable >= $outgoing || $enable >= 0} {
      continue
    }
    set shift [expr {min(($outgoing - $enable) / 2.0, $incoming_hold - $hold_margin, 30 - $enable)}]
    if {$shift < 5} {
      continue
    }
    set wanted [expr {[clock_pin_arrival $inst CLK] + $shift}]
    lassign [lrange [$clock_in getAvgXY] 1 2] x y

    # The same cost as the levelling above, from the gate's present net
    set best      [$clock_in getNet]
    set best_cost $shift
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double([$block getDbUnitsPerMicron])}]
      if {$distance > 60 || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 6} {
        continue
      }
      if {$arrival > $wanted + 5} {
        continue
      }
      set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq [$clock_in getNet]} {
      continue
    }
    dict incr taken [$best getName]
    lappend moves [list $clock_in $best [format "%s enable %.1f, outgoing %.1f, hold %.1f, wanted %.1f ps later, to %s" \
      [$inst getName] $enable $outgoing $incoming_hold $shift [$best getName]]]
  }

  foreach move $moves {
    lassign $move clock_in net note
    puts "skew gates: $note"
    $clock_in disconnect
    $clock_in connect $net
  }
  puts "skew gates: [llength $moves] of $gates clock gates moved later"
  estimate_parasitics -placement
}
