# ============================================================================
# tree_drivers.tcl : stronger tree buffers where moved gates slow an edge
# ============================================================================

# The tree builder sizes each buffer for the sinks that it clustered. The
# gates that flow/lib/balance_gates.tcl moves up the tree then hang on
# inner nets of the register branch: on the walk's tree of run r103 the
# BUFx8 drivers of the fifth level took four to nine gates each beside
# their six to ten leaf buffers, and their edges reached 60 to 83 ps at SS
# against about 45 ps on the nets that took none. The registers below them
# came up to 50 ps after the free registers' mean, among them the fill
# buffer's slot-state registers, which launch the walk's worst paths.
# Sized so, the same tree read -137.0 ps (TNS -32.0 ns, 1,171 endpoints)
# before its repair, against -160.4 ps (TNS -59.0 ns, 1,672) as built
# (runs r103 and r107).
#
# Each buffer of the clock's free tree whose output edge exceeds SLEW ps in
# the placement estimate takes the next stronger master of the list, and
# the one after it where the edge exceeds SLEW by more than 15 ps: a BUFx8
# at 83.1 ps read 49.0 ps as a BUFx16f. The detailed placement after the
# tree legalizes them. The edges are read once, before any swap.

proc size_tree_drivers {clock_port slew} {
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set ladder  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set root    [[$block findBTerm $clock_port] getNet]
  estimate_parasitics -placement
  set swaps {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set edge [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      set step [lsearch -exact $ladder $name]
      if {$edge <= $slew || $step < 0} {
        continue
      }
      set next [expr {min([llength $ladder] - 1, $step + ($edge > $slew + 15 ? 2 : 1))}]
      if {$next > $step} {
        lappend swaps [list $inst [lindex $ladder $next] $edge]
      }
    }
  }
  foreach swap $swaps {
    lassign $swap inst next edge
    puts [format "tree drivers: %s %s to %s at %.1f ps" [$inst getName] [[$inst getMaster] getName] $next $edge]
    if {![$inst swapMaster [$db findMaster $next]]} {
      error "tree drivers: [$inst getName] does not take $next"
    }
  }
  # The timer read the old masters until the constraints were read again
  # (run r103's tree)
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set worst 0.0
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise])}]
      }
    }
  }
  puts [format "tree drivers: %d buffers upsized, worst edge now %.1f ps" [llength $swaps] $worst]
}
