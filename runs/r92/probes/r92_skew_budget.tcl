# Probe of run r92: how much later each failing clock gate (and failing free flop) could be clocked,
# from the setup slack of the paths that its flops launch and the hold slack where it captures;
# on the repaired global routes with the layers' capacitance 1.25 times; not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * 1.25}]
  }
}
close $rc_file
estimate_parasitics -global_routing
proc smax {pin} { set s [get_property [get_pins $pin] slack_max]; return [expr {$s eq "" || $s eq "INF" ? 1e6 : $s}] }
proc smin {pin} { set s [get_property [get_pins $pin] slack_min]; return [expr {$s eq "" || $s eq "INF" ? 1e6 : $s}] }
proc sinks {net} {
  set out {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]; set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $m]} {
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[sinks [$o getNet]] } }
    } else { lappend out $inst }
  }
  return $out
}
proc reg_budget {inst} {
  # launch: worst setup slack through the outputs; capture hold: worst hold slack at the data inputs
  set name [$inst getName]; set launch 1e6; set hold 1e6; set capture 1e6
  foreach iterm [$inst getITerms] {
    set mt [$iterm getMTerm]; set pn [$mt getName]
    if {[$iterm getNet] eq "NULL" || [$mt getSigType] in {POWER GROUND CLOCK}} continue
    if {$pn in {CLK GCLK}} continue
    if {[$iterm isOutputSignal]} { set launch [expr {min($launch, [smax $name/$pn])}] }
    if {[$iterm isInputSignal] && $pn ni {CLK}} { set hold [expr {min($hold, [smin $name/$pn])}]; set capture [expr {min($capture, [smax $name/$pn])}] }
  }
  return [list $launch $hold $capture]
}
set block [ord::get_db_block]
set gated {}
set n_gate 0; set n_fix 0; set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  foreach s [sinks [[$inst findITerm GCLK] getNet]] { dict set gated [$s getName] 1 }
  set need [expr {-[smax $name/ENA]}]
  if {$need <= 0} continue
  incr n_gate
  set launch 1e6; set hold [smin $name/ENA]; set capture 1e6
  foreach s [sinks [[$inst findITerm GCLK] getNet]] {
    lassign [reg_budget $s] l h c
    set launch [expr {min($launch,$l)}]; set hold [expr {min($hold,$h)}]; set capture [expr {min($capture,$c)}]
  }
  set budget [expr {min($launch, $hold - 2.0)}]
  if {$budget >= $need} { incr n_fix }
  lappend rows [list $need $budget $launch $hold $capture $name]
}
foreach r [lsort -real -decreasing -index 0 $rows] {
  puts [format "gate need %6.1f budget %7.1f launch %7.1f hold %6.1f gated-capture %7.1f %s" {*}$r]
}
puts "gates failing: $n_gate, of them $n_fix with room to be clocked late enough"
# free flops failing at their data inputs
set n_flop 0; set n_ffix 0; set frows {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $m]} continue
  if {[dict exists $gated [$inst getName]]} continue
  lassign [reg_budget $inst] launch hold capture
  if {$capture >= 0} continue
  incr n_flop
  set need [expr {-$capture}]
  set budget [expr {min($launch, $hold - 2.0)}]
  if {$budget >= $need} { incr n_ffix }
  lappend frows [list $need $budget $launch $hold [$inst getName]]
}
foreach r [lrange [lsort -real -decreasing -index 0 $frows] 0 40] {
  puts [format "flop need %6.1f budget %7.1f launch %7.1f hold %6.1f %s" {*}$r]
}
puts "free flops failing: $n_flop, of them $n_ffix with room"
