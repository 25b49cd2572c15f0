# ============================================================================
# shift_wire.tcl : chain lengths and shift path wire of a placed database
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc centre_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Scan inputs, lockup latches and ports that a net reaches through buffers
# and inverters, each with the number of those passed
proc next_stops {net} {
  set stops   {}
  set pending [list [list $net 0]]
  set seen    {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net passed
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend stops [list port $port $passed]
      }
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend stops [list inst $inst $passed]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend pending [list [output_net $inst Y] [expr {$passed + 1}]]
      }
    }
  }
  return $stops
}

# Each step from a scan element to the next scan input, lockup latch or
# port is counted from cell centre to cell centre.
puts [format "%-7s %7s %8s %8s %12s  %s" chain flops latches buffers "wire (um)" end]
set total_wire    0
set total_buffers 0
set longest    0
set chains     0
set ports      {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry index bterm
  set net     [$bterm getNet]
  set point   [centre_of $bterm]
  set flops   0
  set latches 0
  set buffers 0
  set wire    0
  set end     ""
  while {$end eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set end [expr {[llength $stops] ? "splits" : "broken"}]
      break
    }
    set next [lindex $stops 0]
    lassign $next kind object passed
    incr buffers $passed
    set here  [centre_of $object]
    set wire  [expr {$wire + abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    set point $here
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set master [[$object getMaster] getName]
    if {[[$object getMaster] isBlock]} {
      set end "partition [$object getName]"
    } elseif {[string match SDF* $master]} {
      incr flops
      set net [output_net $object QN]
    } else {
      incr latches
      set net [output_net $object Q]
    }
  }
  incr chains
  set longest    [expr {max($longest, $flops)}]
  set total_wire [expr {$total_wire + $wire}]
  incr total_buffers $buffers
  puts [format "%-7d %7d %8d %8d %12.1f  %s" $index $flops $latches $buffers [ord::dbu_to_microns $wire] $end]
}
puts [format "%d chains, longest %d flops, %d buffers and inverters, shift path wire %.1f um" \
  $chains $longest $total_buffers [ord::dbu_to_microns $total_wire]]
