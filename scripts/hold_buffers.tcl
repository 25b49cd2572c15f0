#!/usr/bin/env -S openroad -exit -no_init
# ============================================================================
# hold_buffers.tcl : hold buffers of a database by start and end
# ============================================================================

# Usage: DATABASE=path/4_cts.odb openroad -exit -no_init scripts/hold_buffers.tcl
# Each chain of hold buffers is followed from its first buffer to the pins
# it feeds, and its buffers are counted against the kind of its driver and
# of those pins.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc kind_of {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return "partition [$master getName]"
  }
  return "[regsub {_ASAP7.*} [$master getName] {}]/[[$iterm getMTerm] getName]"
}

set total     0
set by_ends   [dict create]
set by_unit   [dict create]

foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total

  # chain heads only
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [is_hold [$driver getInst]]} {
    continue
  }

  set queue  [list $inst]
  set length 0
  set sinks  {}
  while {[llength $queue]} {
    set buffer [lindex $queue 0]
    set queue  [lrange $queue 1 end]
    incr length
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
  }

  set start [expr {$driver eq "" ? "port" : [kind_of $driver]}]
  set ends  [lsort -unique [lmap sink $sinks {kind_of $sink}]]
  set units [lsort -unique [lmap sink $sinks {lindex [split [[$sink getInst] getName] /] 0}]]
  dict incr by_ends "$start -> [join $ends ,]" $length
  dict incr by_unit "$start -> [join $units ,]" $length
}

puts "hold buffers: $total"
puts "by start and end pin:"
foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_ends] 0 39] {
  puts [format "  %6d  %s" $count $kind]
}
puts "by start and unit of the end pins:"
foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_unit] 0 39] {
  puts [format "  %6d  %s" $count $kind]
}
