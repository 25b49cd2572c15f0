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
