# ============================================================================
# scan_order.tcl : stitch the chains in the base revision's order
# ============================================================================

# The reduced revision keeps the closed base's netlist but for sizing and
# buffering, and a chain stitched again by location would change the scan
# input of almost every flop. Each chain is therefore traced through the
# base's final database, from its scan_in port through buffers and lockup
# latches to its scan_out port, and wired again in that order. The stitch's
# own procedures serve for the ports, and with no chains of this level's
# own it still joins the partitions' chains at the top.
set scan_chains $::env(SCAN_CHAINS)
set ::env(SCAN_CHAINS) {}
source $::env(FLOW_LIB)/scan_stitch.tcl
set ::env(SCAN_CHAINS) $scan_chains

# ----------------------------------------------------------------------------
# Chains of the base revision
# ----------------------------------------------------------------------------
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DATABASE)
set base_block [[$base_db getChip] getBlock]

# Scan stops on a net: a flop's SI, a lockup latch's D, a partition's scan
# input or a scan_out port, reached through buffers and inverter pairs
proc scan_stops {net {inverted 0}} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]] && !$inverted} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin] && !$inverted} {
        lappend stops [list partition [$inst getName]]
      }
    } elseif {[string match SDFH* $master] && $pin eq "SI" && !$inverted} {
      lappend stops [list flop [$inst getName]]
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D" && !$inverted} {
      lappend stops [list lockup [$inst getName]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $stops
}

proc base_chain {block index} {
  set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      error "scan: the base chain $index has [llength $stops] next stops after [lindex $chain end]"
    }
    lassign [lindex $stops 0] kind name
    if {$kind in {port partition}} {
      return [list $kind $name $chain]
    }
    lappend chain [list $kind $name]
    set inst [$block findInst $name]
    set net  [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
}

# ----------------------------------------------------------------------------
# Chains of this level
# ----------------------------------------------------------------------------
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set stitched {}

foreach group $scan_chains {
  foreach index [split [lindex [split $group :] 1] ,] {
    lassign [base_chain $base_block $index] end_kind end_name members
    if {$end_kind ne "port" || $end_name ne "scan_out\[$index\]"} {
      error "scan: the base chain $index ends at $end_kind $end_name"
    }

    set net      [receive_port "scan_in\[$index\]"]
    set previous ""
    foreach member $members {
      lassign $member kind name
      if {$kind eq "lockup"} {
        set latch [odb::dbInst_create $block $lockup_master $name]
        set held  [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $held
        $latch setOrient [$previous getOrient]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set net $held
        continue
      }
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan: flop $name of the base chain $index is not in this netlist"
      }
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      set net      [pin_net $flop QN]
      set previous $flop
      dict set stitched $name $index
    }
    drive_port "scan_out\[$index\]" $net
    puts "Scan chain $index in the base order: [llength $members] flops and lockup latches"
  }
}

# Every scan flop of this level must sit on a copied chain.
set missed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr missed
  }
}
if {$missed} {
  error "scan: $missed scan flops are on no chain of the base revision"
}
puts "Scan flops stitched in the base order: [dict size $stitched]"

# Buffers from timing-driven placement come without supply connections.
global_connect
