# ============================================================================
# clock_sinks.tcl : a local buffer for clock pins that a leaf reaches late
# ============================================================================

# The tree builder clusters each gated net's sinks by place, and a sink far
# from the rest of its net can share a leaf with them. In run r63 the scan
# lockup latch scan_lockup_2_17 and the flop before it in its chain
# (u_axi_master/last_complement) sat 76 um from the leaf buffer of the AXI
# master's data clock, whose other sinks are 70 um away at the north, and
# their clock pins read 82.8 ps of slew at TT against the 60 ps that
# sign-off allows on ASAP7 clock pins (run r65, check clocks).
#
# The placement estimate of the tree read those two pins at 57.2 ps at the
# flow's slow corner, below the routed figure, so a sink is also taken by
# its distance from its net's driver: there the pair stood out at 76 um,
# with the next register at 55 um (r63's final database). After the tree,
# every register and latch clock pin whose estimated slew or distance from
# its driver exceeds the limits gets a buffer beside it, driven from the
# same net; sinks of one net within 15 um of each other share one buffer.
# Clock gates are left alone: sign-off counts only register and latch clock
# pins, and the gates moved by flow/lib/balance_gates.tcl sit up to 60 um
# from their nets by design. The buffered sinks arrive one buffer later,
# which the later hold and setup repair see.

proc clock_sink_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value ne "INF"} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# Registers and latches with a connected clock pin
proc clock_sink_insts {block} {
  set insts {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}

proc repair_clock_sinks {limit_ps limit_um buffer_master} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    error "clock sinks: no master $buffer_master"
  }
  estimate_parasitics -placement

  # Slow sinks, by net
  set slow [dict create]
  set worst 0.0
  foreach inst [clock_sink_insts $block] {
    set slew  [clock_sink_slew [get_pins [$inst getName]/CLK]]
    set worst [expr {max($worst, $slew)}]
    set iterm [$inst findITerm CLK]
    set net   [$iterm getNet]
    set far   0.0
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [lrange [$other getAvgXY] 1 2] dx dy
        set far [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      }
    }
    if {$slew <= $limit_ps && $far <= $limit_um} {
      continue
    }
    dict lappend slow [$net getName] [list $iterm $slew]
    puts [format "clock sinks: %s at %.1f ps, %.1f um from its driver" [$inst getName] $slew $far]
  }
  puts [format "clock sinks: worst clock pin slew %.1f ps before, limits %.1f ps and %.1f um" $worst $limit_ps $limit_um]

  set added 0
  dict for {net_name sinks} $slow {
    set net [$block findNet $net_name]
    # Sinks of the net in groups within 15 um of the group's first sink
    set groups {}
    foreach sink $sinks {
      lassign $sink iterm slew
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= 15 * $dbu} {
          lset groups $index 2 [concat $members [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      lassign $group gx gy members
      incr added
      set name   "clock_sink_buffer_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set local  [odb::dbNet_create $block "${name}_clock"]
      $local setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      foreach iterm $members {
        puts "clock sinks: [[$iterm getInst] getName] moved from $net_name to $name"
        $iterm disconnect
        $iterm connect $local
      }
      $buffer setLocation [expr {max(0, $gx - [$master getWidth] / 2)}] [expr {max(0, $gy - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
    }
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach inst [clock_sink_insts $block] {
    set worst [expr {max($worst, [clock_sink_slew [get_pins [$inst getName]/CLK]])}]
  }
  puts [format "clock sinks: %d buffers added, worst clock pin slew %.1f ps after" $added $worst]
}
