#!/bin/sh
# ============================================================================
# flat_timing.tcl : timing of the top across its partitions
# ============================================================================

# sh runs the line after this comment and Tcl skips it, because sta passes
# no arguments to a script. \
FLAT_TIMING_ARGUMENTS="$*" exec sta -no_splash -exit "$0"

set usage "usage: flat_timing.tcl \[--signoff DIR\] \[--netlist LEVEL=FILE\]... \[--modes LIST\] \[--build DIR\]"
set root       [file dirname [file dirname [file normalize [info script]]]]
set kit        $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set signoff    $root/build/signoff
set build      $root/build/flat_timing
set modes      {func shift}
set netlists   {}
set partitions {u_bank0 l2c_bank u_bank1 l2c_bank u_bank2 l2c_bank u_bank3 l2c_bank u_walk l2c_walk}
set macros     {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x28}
set corners    {slow SS fast FF}

set given     [expr {[info exists ::env(FLAT_TIMING_ARGUMENTS)] ? $::env(FLAT_TIMING_ARGUMENTS) : ""}]
set arguments $given
while {[llength $arguments]} {
  set arguments [lassign $arguments word value]
  switch -- $word {
    --signoff { set signoff [file normalize $value] }
    --build   { set build [file normalize $value] }
    --modes   { set modes [split $value ,] }
    --netlist {
      lassign [split $value =] level file
      dict set netlists $level [file normalize $file]
    }
    default {
      puts $usage
      exit 2
    }
  }
}

# Netlist and parasitics of each level, from its own sign-off run unless a
# netlist is given
set levels {}
foreach level {l2c l2c_bank l2c_walk} {
  set netlist $signoff/$level/layout/final.v
  if {[dict exists $netlists $level]} {
    set netlist [dict get $netlists $level]
  }
  set spef {}
  foreach {corner tag} $corners {
    set file $signoff/$level/parasitics/$tag.spef
    if {![dict exists $netlists $level] && [file exists $file]} {
      dict set spef $corner $file
    }
  }
  dict set levels $level [dict create netlist $netlist spef $spef]
}

# ----------------------------------------------------------------------------
# One mode
# ----------------------------------------------------------------------------
# Each mode runs in an sta of its own, because the constraints read the
# mode when they are sourced.
if {[info exists ::env(FLAT_TIMING_MODE)]} {
  set mode $::env(FLAT_TIMING_MODE)
  set ::env(SIGNOFF_MODE) $mode

  define_corners {*}[dict keys $corners]
  foreach {corner tag} $corners {
    foreach file [glob $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib* $kit/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
    foreach macro $macros {
      read_liberty -corner $corner $kit/$macro.lib
    }
  }

  dict for {level files} $levels {
    read_verilog [dict get $files netlist]
  }
  link_design l2c

  # Parasitics
  set missing {}
  dict for {level files} $levels {
    set paths [expr {$level eq "l2c" ? {{}} : [dict keys [dict filter $partitions value $level]]}]
    foreach {corner tag} $corners {
      if {![dict exists $files spef $corner]} {
        lappend missing "$level $corner"
        continue
      }
      foreach path $paths {
        if {$path eq ""} {
          read_spef -corner $corner [dict get $files spef $corner]
        } else {
          read_spef -corner $corner -path $path [dict get $files spef $corner]
        }
      }
    }
  }
  if {[llength $missing]} {
    puts "note     no parasitics for [join $missing {, }], so those nets have no wire load and the port budgets count from an ideal clock"
  }

  # The port budgets count from the tree's mean arrival only when every
  # level has its parasitics, as the final netlists do. Before the tree a
  # partition's clock is one net with thousands of sinks, and measuring
  # that arrival over the whole top ran out of memory.
  if {![llength $missing]} {
    set ::clock_tree_built 1
  }
  read_sdc $root/constraints/l2c.sdc
  set_propagated_clock [all_clocks]

  # Worst path of each check and corner, then the worst one across each
  # partition edge among the worst path of every endpoint. Searching
  # through the partitions' pins instead ran out of memory.
  proc region {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    return [expr {[dict exists $::partitions $first] ? $first : "top"}]
  }

  proc path_row {mode corner check end} {
    set start  [get_property $end startpoint]
    set finish [get_property $end endpoint]
    return [format "%-6s %-6s %-6s %10.1f  %s -> %s" $mode $corner $check [get_property $end slack] \
              [get_full_name $start] [get_full_name $finish]]
  }

  foreach {corner tag} $corners {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 5000 \
                  -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts [format "WORST  %-6s %-6s %-6s %10s" $mode $corner $check none]
        continue
      }
      puts "WORST  [path_row $mode $corner $check [lindex $ends 0]]"

      set shown {}
      foreach end $ends {
        set from [region [get_property $end startpoint]]
        set to   [region [get_property $end endpoint]]
        set direction "$from>$to"
        if {$from eq $to || [dict exists $shown $direction]} {
          continue
        }
        dict set shown $direction 1
        puts "EDGE   [format %-16s $direction] [path_row $mode $corner $check $end]"
      }
    }
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Every mode
# ----------------------------------------------------------------------------
set faults {}
dict for {level files} $levels {
  if {![file exists [dict get $files netlist]]} {
    lappend faults "no netlist of $level ([dict get $files netlist])"
  }
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "fault    $fault"
  }
  puts "FLAT TIMING FAIL l2c"
  exit 1
}

file mkdir $build
set rows  {}
set edges {}
set notes {}
foreach mode $modes {
  set log $build/$mode.log
  if {[catch {exec env FLAT_TIMING_MODE=$mode FLAT_TIMING_ARGUMENTS=$given \
                 sta -no_splash -exit [info script] > $log 2>@1} message]} {
    lappend faults "the $mode run stopped, see $log"
  }
  set text [read [set channel [open $log]]]
  close $channel
  foreach line [split $text \n] {
    switch -glob -- $line {
      "WORST *" { lappend rows [string range $line 7 end] }
      "EDGE *"  { lappend edges [string range $line 7 end] }
      "note *"  { lappend notes [string range $line 9 end] }
    }
  }
}

puts "Flat timing of l2c"
dict for {level files} $levels {
  puts [format "%-9s %s" $level [dict get $files netlist]]
}
foreach note [lsort -unique $notes] {
  puts "note     $note"
}

puts ""
puts "Worst path of each mode, corner and check, ps"
puts [format "%-6s %-6s %-6s %10s  %s" mode corner check slack path]
foreach row $rows {
  puts $row
  lassign $row mode corner check slack
  if {[string is double -strict $slack] && $slack < 0} {
    lappend faults "$mode $corner $check slack $slack"
  }
}
if {[llength $rows] != 4 * [llength $modes]} {
  lappend faults "[llength $rows] of [expr {4 * [llength $modes]}] checks were reported"
}

puts ""
puts "Worst path across each partition edge, ps"
puts [format "%-16s %-6s %-6s %-6s %10s  %s" direction mode corner check slack path]
foreach row $edges {
  puts $row
}

puts ""
foreach fault $faults {
  puts "fault    $fault"
}
if {[llength $faults]} {
  puts "FLAT TIMING FAIL l2c"
  exit 1
}
puts "FLAT TIMING PASS l2c"
