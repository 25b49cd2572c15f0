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

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
# SCAN_CHAINS pairs each clock with the scan port indices of its chains, as
# in "clk:0,1,2,3". Flops are walked in bands 5.4 um tall, west to east and
# back, and the walk is cut into chains of equal length.
#
# The walk takes the flops of one clock gate together, in the order of
# their mean place on it. Neighbours in a chain then share a branch of the
# tree, because the skew between gated and free branches otherwise turns
# every crossing of the chain into a hold repair.
set band_height [ord::microns_to_dbu 5.4]

foreach group $::env(SCAN_CHAINS) {
  lassign [split $group :] clock indices
  set indices [split $indices ,]

  set keyed {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre_of $inst] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set rank         0
  set by_branch    {}
  set branch_ranks {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst   [lindex $entry 2]
    set branch [[[$inst findITerm CLK] getNet] getName]
    dict lappend by_branch    $branch $inst
    dict lappend branch_ranks $branch [incr rank]
  }
  set branches {}
  dict for {branch ranks} $branch_ranks {
    lappend branches [list [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}] $branch]
  }
  set flops {}
  foreach entry [lsort -real -index 0 $branches] {
    lappend flops {*}[dict get $by_branch [lindex $entry 1]]
  }

  set count  [llength $indices]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set index   [lindex $indices $chain]
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
      continue
    }
    set net [port_net "scan_in\[$index\]"]
    foreach flop $members {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      set net [pin_net $flop QN]
    }
    drive_port "scan_out\[$index\]" $net
    puts "Scan chain $index on $clock: [llength $members] flops"
  }
}

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# A partition's chain leaves on the top's scan_out of the same index as the
# scan_in that feeds it.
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
