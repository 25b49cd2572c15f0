# ============================================================================
# clock_budget.tcl : top level clock arrivals against the clock budget
# ============================================================================

# Arrivals brought up to date after a change to the tree
proc update_arrivals {} {
  sta::worst_slack_cmd max
}

# Clock latency of a pin in ps, midway between early and late
proc pin_latency {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match l2c_* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# Mean arrival of the partitions' own flops, each clock pin's arrival plus
# the middle of the partition's pin-to-flop range in its view
proc partition_flop_arrival {clock corner} {
  update_arrivals
  set sum 0.0
  set pins [partition_clock_pins]
  foreach pin $pins {
    lassign [view_tree_range [get_property [get_cells -of_objects $pin] ref_name] $corner] inner_low inner_high
    set sum [expr {$sum + [pin_latency $pin $clock $corner] + ($inner_low + $inner_high) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the top's own flops, without latches and macros
proc top_flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc latency_range {pins clock corner} {
  update_arrivals
  set values {}
  foreach pin $pins {
    set value [pin_latency $pin $clock $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Pin-to-flop range of a partition at a corner, from its timing view
proc view_tree_range {master corner} {
  foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[file tail $file] ne "${master}_${corner}.lib"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set range {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"}]
      regexp $pattern $text -> value
      lappend range $value
    }
    return $range
  }
  return {0 0}
}

# Top flops that launch into or capture from one partition
proc interface_flop_pins {inst_name} {
  if {[info exists ::interface_flops($inst_name)]} {
    return $::interface_flops($inst_name)
  }
  set outputs [get_pins -quiet $inst_name/* -filter "direction == output"]
  set inputs  [get_pins -quiet $inst_name/* -filter "direction == input"]
  set cells {}
  foreach path_end [find_timing_paths -from $outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
  }
  foreach path_end [find_timing_paths -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {[llength $clock_pin] && [regexp {^(SDF|DFF)} [get_property [get_cells $cell] ref_name]]} {
      lappend pins $clock_pin
    }
  }
  set ::interface_flops($inst_name) $pins
  return $pins
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_clock_budget {label} {
  puts "clock budget, $label:"
  update_arrivals
  set flops [top_flop_clock_pins]
  foreach corner {slow fast} {
    set pin_arrivals {}
    foreach pin [partition_clock_pins] {
      set arrival [pin_latency $pin clk $corner]
      lappend pin_arrivals $arrival
      puts [format "  %-5s %-12s clock pin %6.1f ps" $corner [get_full_name $pin] $arrival]
    }
    set low  [tcl::mathfunc::min {*}$pin_arrivals]
    set high [tcl::mathfunc::max {*}$pin_arrivals]
    puts [format "  %-5s partition pins %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]

    lassign [latency_range $flops clk $corner] count first mean last
    puts [format "  %-5s top flops (%d) %.1f to %.1f ps, mean %.1f ps" $corner $count $first $last $mean]
    set by_unit [dict create]
    foreach pin $flops {
      dict lappend by_unit [lindex [split [get_full_name $pin] /] 0] $pin
    }
    dict for {unit pins} $by_unit {
      if {[llength $pins] >= 50} {
        lassign [latency_range $pins clk $corner] count first mean last
        puts [format "  %-5s   %-10s (%4d) %.1f to %.1f ps, mean %.1f ps" $corner $unit $count $first $last $mean]
      }
    }

    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams [get_pins [$inst getName]/clk]
      }
    }
    lassign [latency_range $srams clk $corner] count first mean last
    puts [format "  %-5s journal SRAM clock pins (%d) %.1f to %.1f ps" $corner $count $first $last]

    set worst 0.0
    foreach pin [partition_clock_pins] {
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      lassign [view_tree_range [get_property [get_cells $inst_name] ref_name] $corner] inner_low inner_high
      set arrival [pin_latency $pin clk $corner]
      lassign [latency_range [interface_flop_pins $inst_name] clk $corner] count first mean last
      if {!$count} {
        continue
      }
      set skew [expr {max($last - ($arrival + $inner_low), ($arrival + $inner_high) - $first)}]
      set worst [expr {max($worst, $skew)}]
      puts [format "  %-5s %-8s interface: %d top flops %.1f to %.1f ps, partition flops %.1f to %.1f ps, skew up to %.1f ps" \
        $corner $inst_name $count $first $last [expr {$arrival + $inner_low}] [expr {$arrival + $inner_high}] $skew]
    }
    puts [format "  %-5s interface skew up to %.1f ps" $corner $worst]
  }
}

# Failing hold endpoints by the kind of start and end, before repair
proc report_hold_causes {} {
  set kinds [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set start [start_kind $start_pin]
    set end   [end_kind $end_pin]
    dict incr kinds "$start -> $end"
  }
  puts "clock budget: [llength $ends] failing hold endpoints before repair"
  foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "  %6d  %s" $count $kind]
  }
}

proc start_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match l2c_* $master]} {
    return "partition $master"
  }
  return "[regsub {_ASAP7.*} $master {}] in [lindex [split [get_full_name $cell] /] 0]"
}

proc end_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match l2c_* $master] || [string match fakeram* $master]} {
    return "$master pin"
  }
  return "[lindex [split [get_full_name $pin] /] end] pin in [lindex [split [get_full_name $cell] /] 0]"
}

# ----------------------------------------------------------------------------
# Register trunk
# ----------------------------------------------------------------------------
# Nets from the clock port down the single-fanout chain that feeds the
# register tree, each with the input pin that continues the chain
proc register_trunk {port} {
  set block [ord::get_db_block]
  set root  [[$block findBTerm $port] getNet]
  set flop  [lindex [register_clock_pins [tree_nets $root]] 0]
  set chain {}
  set iterm [$flop findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set chain [linsert $chain 0 [list $net $iterm]]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }

  # the trunk ends where a net first has more than one load
  set trunk [list [lindex $chain 0]]
  foreach link [lrange $chain 1 end] {
    set net [lindex $link 0]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    lappend trunk $link
  }
  return $trunk
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc free_flop_pins {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  return [lmap inst [register_clock_pins [tree_nets $root]] {get_pins [$inst getName]/CLK}]
}

proc trim_register_trunk {port target corner} {
  set trunk   [register_trunk $port]
  set last    [expr {[llength $trunk] - 1}]
  set feed    [lindex $trunk $last 1]
  update_arrivals
  set feed_at [pin_latency [iterm_pin $feed] $port $corner]
  lassign [latency_range [free_flop_pins $port] $port $corner] count first mean last_at
  puts [format "clock budget: %d free flops at %.1f ps, trunk of %d nets" $count $mean [llength $trunk]]

  set best      $last
  set best_miss [expr {abs($mean - $target)}]
  for {set index 0} {$index < $last} {incr index} {
    set at   [pin_latency [iterm_pin [lindex $trunk $index 1]] $port $corner]
    set miss [expr {abs($mean - ($feed_at - $at) - $target)}]
    if {$miss < $best_miss} {
      set best $index
      set best_miss $miss
    }
  }
  if {$best == $last} {
    puts "clock budget: register trunk kept whole"
    return
  }

  # The tree's head moves up the chain, and the buffers between go.
  $feed disconnect
  for {set index $best} {$index < $last} {incr index} {
    odb::dbInst_destroy [[lindex $trunk $index 1] getInst]
  }
  for {set index [expr {$best + 1}]} {$index <= $last} {incr index} {
    odb::dbNet_destroy [lindex $trunk $index 0]
  }
  $feed connect [lindex $trunk $best 0]

  estimate_parasitics -placement
  lassign [latency_range [free_flop_pins $port] $port $corner] count first mean last_at
  puts [format "clock budget: %d trunk buffers removed, free flops now at %.1f ps" [expr {$last - $best}] $mean]
}

# ----------------------------------------------------------------------------
# Leaves and gates
# ----------------------------------------------------------------------------
# The register tree spans the centre column, the spine and both sides of
# the walk, and its leaves came out 150 ps apart. Each leaf buffer and each
# clock gate moves to the tree net whose arrival, with its own delay to its
# flops, comes nearest the target. A micron of wire counts as 0.5 ps, and
# nets beyond 120 um or with three units moved onto them are passed over.
proc balance_clock_units {port target corner} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root  [[$block findBTerm $port] getNet]
  update_arrivals

  set candidates {}
  set units {}
  foreach net [tree_nets $root] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend units [list $iterm $gated [register_clock_pins [tree_nets $gated]]]
        }
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        set buffers 0
        foreach load [$out getITerms] {
          if {[$load isInputSignal] && ![is_register [[[$load getInst] getMaster] getName]]} {
            incr buffers
          }
        }
        set registers [register_clock_pins [list $out]]
        if {!$buffers && [llength $registers]} {
          lappend units [list $iterm $out $registers]
        }
      }
    }
    if {$driver ne ""} {
      set arrival [net_arrival $net $port $corner]
      if {$arrival ne ""} {
        lappend candidates [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2]]
      }
    }
  }

  set moves {}
  set taken [partition_pin_nets]
  dict for {name value} $taken {
    dict set taken $name 3
  }
  foreach unit $units {
    lassign $unit input own_net registers
    set pins [lmap inst $registers {get_pins [$inst getName]/CLK}]
    lassign [latency_range $pins $port $corner] count first mean last
    set at [pin_latency [iterm_pin $input] $port $corner]
    if {!$count || $at eq ""} {
      continue
    }
    set wanted [expr {$target - ($mean - $at)}]
    set best_cost [expr {abs($at - $wanted)}]
    if {$best_cost < 10} {
      continue
    }
    set best ""
    lassign [lrange [$input getAvgXY] 1 2] x y
    foreach candidate $candidates {
      lassign $candidate net arrival net_x net_y
      if {$net eq $own_net || $net eq [$input getNet]} {
        continue
      }
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      if {$distance > 120 || [dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3} {
        continue
      }
      set cost [expr {abs($arrival - $wanted) + 0.5 * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      dict incr taken [$best getName]
      lappend moves [list $input $best]
    } elseif {abs($at - $wanted) > 25} {
      puts [format "clock budget: %s stays at %.1f ps, %.1f ps wanted, %d flops" [[$input getInst] getName] $at $wanted [llength $registers]]
    }
  }

  foreach move $moves {
    lassign $move input net
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  puts "clock budget: [llength $moves] of [llength $units] leaves and gates moved"
}

# Clock buffers left without a load
proc remove_unloaded_clock_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(delaybuf|clkbuf)} [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "clock budget: $removed unloaded clock buffers removed"
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# Nets above a sink pin, from the port down to the pin's own net
proc clock_ancestors {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Arrival of a net at its first load other than the given pin
proc net_arrival {net port corner {skip ""}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $skip} {
      return [pin_latency [iterm_pin $iterm] $port $corner]
    }
  }
  return ""
}

# The tree builder pads each partition pin so that the pin's arrival and
# the insertion delay of the partition's view come out equal, which put the
# walk's pin 50 ps after the banks'. The budget holds the pins themselves
# together, so a pin that comes late tries the four nets above it, on no
# other partition pin's way, whose arrival comes nearest the target, and
# stays on the one that it measures best on, if that gains 5 ps. A net
# shared with another pin is left alone, because the wire that a moved pin
# brings to it moves the other pin as well (r34: bank 1 from 253 to 361 ps).
proc level_partition_pins {port target corner} {
  set block [ord::get_db_block]
  foreach pin [partition_clock_pins] {
    set name  [get_full_name $pin]
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk]
    update_arrivals
    set now [pin_latency $pin $port $corner]
    if {$now - $target < 15} {
      continue
    }
    set others [dict create]
    foreach other [partition_clock_pins] {
      if {$other eq $pin} {
        continue
      }
      set other_iterm [[$block findInst [get_full_name [get_cells -of_objects $other]]] findITerm clk]
      foreach net [clock_ancestors $other_iterm] {
        dict set others [$net getName] 1
      }
    }
    set home [$iterm getNet]
    set tries {}
    foreach net [lrange [clock_ancestors $iterm] 0 end-1] {
      if {[dict exists $others [$net getName]]} {
        continue
      }
      set arrival [net_arrival $net $port $corner $iterm]
      if {$arrival ne "" && $arrival < $now - 5} {
        lappend tries [list $net [expr {abs($arrival - $target)}]]
      }
    }
    set best      $home
    set best_miss [expr {abs($now - $target) - 5}]
    foreach try [lrange [lsort -real -index 1 $tries] 0 3] {
      set net [lindex $try 0]
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      update_arrivals
      set measured [pin_latency $pin $port $corner]
      if {abs($measured - $target) < $best_miss} {
        set best      $net
        set best_miss [expr {abs($measured - $target)}]
      }
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    update_arrivals
    puts [format "clock budget: %s from %.1f to %.1f ps on %s" $name $now [pin_latency $pin $port $corner] [$best getName]]
  }
}

# Nets on the way from the port to a partition pin. Nothing else moves
# onto them, because a load added there moves the partition's pin (r33: the
# banks' pins from 232 and 253 ps to 346 and 360 ps).
proc partition_pin_nets {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [partition_clock_pins] {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk]
    foreach net [clock_ancestors $iterm] {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Journal SRAM clocks
# ----------------------------------------------------------------------------
# Each detached SRAM clock pin goes on the tree net whose arrival comes
# nearest the target, a micron counting as 0.5 ps.
proc attach_macro_clocks_early {port target corner} {
  if {![info exists ::macro_clock_pins]} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root  [[$block findBTerm $port] getNet]

  update_arrivals
  set protected [partition_pin_nets]
  set candidates {}
  foreach net [tree_nets $root] {
    if {[dict exists $protected [$net getName]]} {
      continue
    }
    set driver ""
    set load   ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$load eq "" && [$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set arrival [pin_latency [iterm_pin $load] $port $corner]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival {*}[lrange [$driver getAvgXY] 1 2]]
    }
  }

  puts "clock budget: [llength $candidates] tree nets for the SRAM clocks"

  # A micron of clock wire is first taken as 0.8 ps, then as what the
  # first choice measured.
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set per_micron 0.8
    for {set pass 0} {$pass < 2} {incr pass} {
      set best      ""
      set best_cost inf
      foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        set cost [expr {abs($arrival + $per_micron * $distance - $target) + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best      $net
          set best_cost $cost
          set chosen    [list $arrival $distance]
        }
      }
      if {$best eq ""} {
        error "clock budget: no tree net for $inst_name/clk"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $best
      estimate_parasitics -placement
      update_arrivals
      lassign $chosen arrival distance
      set measured [pin_latency [iterm_pin $iterm] $port $corner]
      puts [format "clock budget: %s/clk on %s, net at %.1f ps, %.1f um away, pin at %.1f ps" $inst_name [$best getName] $arrival $distance $measured]
      if {$distance > 1.0} {
        set per_micron [expr {max(0.0, ($measured - $arrival) / $distance)}]
      }
    }
  }
}
