#!/bin/sh
# ============================================================================
# layout_report.tcl : clock tree, SLVT share and scan chain lengths
# ============================================================================

# sh runs the line after this comment and Tcl skips it, because openroad
# passes no arguments to a script. \
REPORT_ARGUMENTS="$*" exec openroad -exit -no_init -no_splash "$0"

set usage "usage: layout_report.tcl DATABASE \[--no-fail\] \[--variant NAME\] \[--slow-spef FILE\] \[--fast-spef FILE\]"
set root      [file dirname [file dirname [file normalize [info script]]]]
set kit       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set database  ""
set no_fail   0
set variant   base
set spef      [dict create slow "" fast ""]

set arguments [expr {[info exists ::env(REPORT_ARGUMENTS)] ? $::env(REPORT_ARGUMENTS) : ""}]
while {[llength $arguments]} {
  set arguments [lassign $arguments word]
  switch -- $word {
    --no-fail   { set no_fail 1 }
    --variant   { set arguments [lassign $arguments variant] }
    --slow-spef { set arguments [lassign $arguments file]; dict set spef slow [file normalize $file] }
    --fast-spef { set arguments [lassign $arguments file]; dict set spef fast [file normalize $file] }
    default {
      if {$database ne "" || [string match -* $word]} {
        puts $usage
        exit 2
      }
      set database [file normalize $word]
    }
  }
}
if {$database eq ""} {
  puts $usage
  exit 2
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set slvt_limit_pct  35.0
set chain_limit     2000

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
# The RVT buffer library is read for the ports' driving cell only. Macros
# come from the kit, and partitions from their own views of the variant.
suppress_message ORD 2056
suppress_message STA 1212
read_db $database
set block [ord::get_db_block]
set level [$block getName]

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set masters [$master getName] 1
  }
}

set faults {}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach file [glob $kit/asap7sc7p5t_*_{LVT,SLVT}_${tag}_nldm_2*.lib* $kit/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $file
  }
  foreach master [dict keys $masters] {
    set view $root/build/results/asap7/$master/$variant/${master}_$corner.lib
    if {[file exists $kit/$master.lib]} {
      read_liberty -corner $corner $kit/$master.lib
    } elseif {[file exists $view]} {
      read_liberty -corner $corner $view
    } elseif {$corner eq "slow"} {
      lappend faults "no timing view of $master ($view), so its clock pins are not measured"
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The derates come off, so that the arrivals are the tree's own. A corner
# without its own SPEF takes the other one's.
read_sdc $root/constraints/$level.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

if {[dict get $spef slow] ne "" || [dict get $spef fast] ne ""} {
  foreach {corner other} {slow fast fast slow} {
    set file [dict get $spef $corner]
    if {$file eq ""} {
      set file [dict get $spef $other]
    }
    read_spef -corner $corner $file
  }
  set parasitics "SPEF"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

puts ""
puts "Layout report of $level"
puts "database    $database"
puts "parasitics  $parasitics"

# ----------------------------------------------------------------------------
# Clock arrival at register clock pins
# ----------------------------------------------------------------------------
proc rise_arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    return $late
  }
  return ""
}

puts ""
puts "Clock arrival at register clock pins, ps"
puts [format "%-9s %-7s %9s %9s %9s %9s %9s" clock corner registers min max mean skew]
set macro_rows {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macro_rows [list [get_full_name $pin] $name $pin]
    } else {
      lappend registers $pin
    }
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $registers {
      set arrival [rise_arrival $pin $corner $name]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      puts [format "%-9s %-7s %9d %9s" $name $corner 0 "none reached"]
      continue
    }
    set arrivals [lsort -real $arrivals]
    set low  [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-9s %-7s %9d %9.1f %9.1f %9.1f %9.1f" $name $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  }
}

puts ""
puts "Clock arrival at macro clock pins, ps"
puts [format "%-40s %-9s %9s %9s" pin clock slow fast]
foreach row [lsort -index 0 $macro_rows] {
  lassign $row label name pin
  set slow [rise_arrival $pin slow $name]
  set fast [rise_arrival $pin fast $name]
  puts [format "%-40s %-9s %9s %9s" $label $name [expr {$slow eq "" ? "-" : [format %.1f $slow]}] [expr {$fast eq "" ? "-" : [format %.1f $fast]}]]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# Standard cells are core cells with a signal pin, which leaves out taps,
# fillers and decaps. A partition's cells are counted in its own report.
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

puts ""
puts "SLVT share"
puts [format "%-24s %9d" "standard cells" $cells]
puts [format "%-24s %9d" "SLVT cells" $slvt]
puts [format "%-24s %9.1f%%   limit %.0f%%" "share" $share $slvt_limit_pct]
if {$share > $slvt_limit_pct} {
  lappend faults [format "SLVT share %.1f%% is over the specification's %.0f%%" $share $slvt_limit_pct]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through buffers, inverters,
# lockup latches and flops to the port or partition that it reaches. A
# partition's own flops are counted in its own report.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_stops {net} {
  set stops   {}
  set pending [list $net]
  set seen    {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend pending [output_net $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend pending [output_net $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list partition "[$inst getName] $pin"]
      }
    }
  }
  return $stops
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}

puts ""
puts "Scan chains, limit $chain_limit flops"
puts [format "%-7s %7s  %s" chain flops end]
set on_chains 0
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend ports [list $index $bterm]
  }
}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry index bterm
  set length 0
  set net    [$bterm getNet]
  set end    ""
  set seen   {}
  while {$end eq ""} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      set end [expr {[llength $stops] ? "splits" : "broken"}]
      break
    }
    lassign [lindex $stops 0] kind where
    if {$kind ne "flop"} {
      set end $where
      break
    }
    if {[dict exists $seen [$where getName]]} {
      set end "loop"
      break
    }
    dict set seen [$where getName] 1
    incr length
    set net [[$where findITerm QN] getNet]
  }
  incr on_chains $length
  puts [format "%-7s %7d  %s" $index $length $end]
  if {$length > $chain_limit} {
    lappend faults "chain $index has $length flops, over the specification's $chain_limit"
  }
  if {$end in {splits broken loop}} {
    lappend faults "chain $index $end after $length flops"
  }
}
puts [format "%-7s %7d  of %d scan flops" all $on_chains $flops]
if {$on_chains != $flops} {
  lappend faults "[expr {$flops - $on_chains}] scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
foreach fault $faults {
  puts "fault    $fault"
}
if {[llength $faults]} {
  puts "LAYOUT REPORT FAIL $level"
  if {!$no_fail} {
    exit 1
  }
} else {
  puts "LAYOUT REPORT PASS $level"
}
