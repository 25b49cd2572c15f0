# ============================================================================
# scan_stitch.tcl : stitch scan chains by location after placement
# ============================================================================

set block [ord::get_db_block]

# Net on a port, made if the port has none
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Drive an output port from a new net, through the port's output buffer if
# placement added one. The tie cell that held the port goes if nothing else
# uses it.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old   [$bterm getNet]
  set sink  $bterm
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set sink [$inst findITerm A]
        set old  [$sink getNet]
      }
    }
  }
  $sink disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }

  # A port that the flow left unbuffered, because a tie held it, gets its
  # own buffer beside the pin, so that no chain's last flop drives a port.
  if {$sink eq $bterm} {
    set block  [ord::get_db_block]
    set label  [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${label}_port_buffer]
    set pin    [odb::dbNet_create $block ${label}_port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin
    $bterm connect $pin
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return
  }
  $sink connect $net
}

# Net that a chain starts from: the output of the port's input buffer. A
# port that the flow left unbuffered, because nothing read it before the
# stitch, gets its own buffer beside the pin, so that no port meets a flop
# directly (r26 left scan_in[1] on a flop's SI pin).
proc receive_port {name} {
  set block [ord::get_db_block]
  set net   [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }

  set label  [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${label}_port_buffer]
  set inner  [odb::dbNet_create $block ${label}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box  [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# Port that drives a net, directly or through the input buffer that
# placement added
proc feeding_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [feeding_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

# Placed centre of an instance in dbu
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a port's pin, or of the core if the port is not placed
proc port_centre {name} {
  set block [ord::get_db_block]
  set box   [[$block findBTerm $name] getBBox]
  if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
    set box [$block getCoreArea]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Flops of one clock gate, each followed by the nearest one left. The
# flops are kept in order of x, so that the search stops once the step in x
# alone is longer than the best step found.
proc nearest_order {flops centres start} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list {*}[dict get $centres $inst] $inst]
  }
  set left [lsort -integer -index 0 $keyed]
  set xs   [lmap entry $left {lindex $entry 0}]
  lassign $start here_x here_y

  set order {}
  while {[llength $left]} {
    set at   [lsearch -sorted -integer -bisect $xs $here_x]
    set best -1
    set gap  Inf
    for {set index [expr {$at + 1}]} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] x y
      if {$x - $here_x >= $gap} {
        break
      }
      set step [expr {$x - $here_x + abs($y - $here_y)}]
      if {$step < $gap} {
        set best $index
        set gap  $step
      }
    }
    for {set index $at} {$index >= 0} {incr index -1} {
      lassign [lindex $left $index] x y
      if {$here_x - $x >= $gap} {
        break
      }
      set step [expr {$here_x - $x + abs($y - $here_y)}]
      if {$step < $gap} {
        set best $index
        set gap  $step
      }
    }
    lassign [lindex $left $best] here_x here_y inst
    lappend order $inst
    set left [lreplace $left $best $best]
    set xs   [lreplace $xs $best $best]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
# SCAN_CHAINS pairs each clock with the scan port indices of its chains, as
# in "clk:0,1,2,3". A clock's flops are shared evenly over its chains.
#
# Flops behind one clock gate stay together, walked nearest first. From the
# first scan input on, the group with the nearest flop comes next.
# The groups' clocks arrive at different times after the tree is built
# (gated and free branches are balanced only coarsely), so a negative
# lockup latch on the leaving group's clock sits wherever a chain passes
# from one group to the next. The latch passes the bit on at the falling
# edge, which gives the step half a cycle of hold margin against the next
# group's clock. Within a group the flops hang on one balanced tree and
# need no latch.
set chain_limit   2000
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups       0

foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock indices
  set indices [split $indices ,]

  set centres   {}
  set by_branch {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict set centres $inst [centre_of $inst]
    dict lappend by_branch [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set total [dict size $centres]
  set count [llength $indices]
  if {$count == 0} {
    error "scan: clock $clock has $total scan flops and no chain"
  }
  set longest [expr {($total + $count - 1) / $count}]
  if {$longest > $chain_limit} {
    error "scan: $total flops on $clock over $count chains give $longest flops a chain, over the limit of $chain_limit"
  }
  foreach index $indices {
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      if {[$block findBTerm $port] eq "NULL"} {
        error "scan: chain $index on $clock has no port $port"
      }
    }
  }

  # Where the level asks (SCAN_PORT_FLOPS = free), each chain starts and
  # ends on a flop of the free clock, the nearest one to its scan_in and to
  # its scan_out, because a chain's first and last flops are port registers,
  # which sign-off holds within 5% of the period of the mean clock arrival.
  # A gated group's flops may sit outside that window after the tree:
  # run r63's walk put the link row that ended chain 3 and began chain 4 at
  # 467 ps against a mean of 376 ps at SS (run r65, check clocks).
  set heads {}
  set tails {}
  if {[info exists ::env(SCAN_PORT_FLOPS)] && $::env(SCAN_PORT_FLOPS) eq "free"} {
    set free {}
    dict for {branch members} $by_branch {
      set driver ""
      foreach iterm [[$block findNet $branch] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if {![string match ICG* $driver]} {
        foreach inst $members {
          if {![string match *first_stage* [$inst getName]]} {
            lappend free $inst
          }
        }
      }
    }
    if {[llength $free] < 2 * [llength $indices]} {
      error "scan: clock $clock has [llength $free] free flops for the ends of [llength $indices] chains"
    }
    foreach index $indices {
      foreach {end port} [list heads "scan_in\[$index\]" tails "scan_out\[$index\]"] {
        set point [port_centre $port]
        set best  ""
        set gap   Inf
        foreach inst $free {
          set step [distance $point [dict get $centres $inst]]
          if {$step < $gap} {
            set best $inst
            set gap  $step
          }
        }
        dict set $end $index $best
        set at   [lsearch -exact $free $best]
        set free [lreplace $free $at $at]
        set branch [[[$best findITerm CLK] getNet] getName]
        set left   [dict get $by_branch $branch]
        set at     [lsearch -exact $left $best]
        dict set by_branch $branch [lreplace $left $at $at]
      }
    }
    dict for {branch members} $by_branch {
      if {![llength $members]} {
        dict unset by_branch $branch
      }
    }
    puts "Scan chain ends on $clock: [dict size $heads] chains start and end on flops of the free clock"
  }

  # Groups in order of distance
  set flops {}
  set here  [port_centre "scan_in\[[lindex $indices 0]\]"]
  while {[dict size $by_branch]} {
    set nearest     ""
    set nearest_gap Inf
    dict for {branch members} $by_branch {
      foreach inst $members {
        set gap [distance $here [dict get $centres $inst]]
        if {$gap < $nearest_gap} {
          set nearest     $branch
          set nearest_gap $gap
        }
      }
    }
    set ordered [nearest_order [dict get $by_branch $nearest] $centres $here]
    lappend flops {*}$ordered
    set here [dict get $centres [lindex $ordered end]]
    dict unset by_branch $nearest
  }

  # Equal shares, the first chains one flop longer
  set inner [llength $flops]
  set share [expr {$inner / $count}]
  set extra [expr {$inner % $count}]
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index   [lindex $indices $chain]
    set length  [expr {$share + ($chain < $extra)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    if {[dict exists $heads $index]} {
      set members [concat [list [dict get $heads $index]] $members [list [dict get $tails $index]]]
    }
    if {![llength $members]} {
      continue
    }
    if {[string match *first_stage* [[lindex $members end] getName]]} {
      error "scan: chain $index would end on the synchronizer stage [[lindex $members end] getName]"
    }

    set net      [receive_port "scan_in\[$index\]"]
    set point    [port_centre "scan_in\[$index\]"]
    set wire     0
    set latches  0
    set previous ""
    foreach flop $members {
      set clock_net [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $clock_net ne [[$previous findITerm CLK] getNet]} {
        incr lockups
        incr latches
        set name  scan_lockup_${index}_$latches
        set latch [odb::dbInst_create $block $lockup_master $name]
        set held  [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $held
        $latch setOrient [$previous getOrient]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set net $held
      }
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      set net [pin_net $flop QN]
      set next [dict get $centres $flop]
      set wire [expr {$wire + [distance $point $next]}]
      set point $next
      set previous $flop
    }
    drive_port "scan_out\[$index\]" $net
    set wire [expr {$wire + [distance $point [port_centre "scan_out\[$index\]"]]}]
    puts [format "Scan chain %d on %s: %d flops, %d lockup latches, %.0f um of shift path" \
      $index $clock [llength $members] $latches [ord::dbu_to_microns $wire]]
  }
}
puts "Scan lockup latches: $lockups"

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# A partition's chain leaves on the top's scan_out of the same index as the
# scan_in that feeds it. It meets no top flop and no other partition on the
# way, so it needs no lockup latch at the top.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [feeding_port $net] -> index]} {
      continue
    }
    drive_port "scan_out\[$index\]" [pin_net $inst "scan_out\[$bit\]"]
    puts "Scan chain $index through [$inst getName]"
  }
}
