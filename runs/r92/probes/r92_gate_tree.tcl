# Probe of run r92: the gated subtree of a few clock gates, stage by stage; not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc arr {pin} { return [format %.1f [get_property [get_pins $pin] arrival_max_rise]] }
proc show {net indent} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]; set m [[$inst getMaster] getName]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    set loc [$inst getLocation]
    puts "$indent$m [$inst getName] in [arr $pin] at [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]"
    if {[regexp {^(BUF|INV)} $m]} {
      foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { show [$out getNet] "$indent  " } }
    }
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set g [$inst getName]
  if {![string match {*g_entry*19*.u_group_gate/u_icg} $g] && ![string match {*g_state*30*.u_head_gate/u_icg} $g] && ![string match {u_miss_table/g_row*0*.u_row_gate/u_icg} $g]} continue
  set loc [$inst getLocation]
  puts "GATE $g clk [arr $g/CLK] at [expr {[lindex $loc 0]/1000.0}] [expr {[lindex $loc 1]/1000.0}]"
  show [[$inst findITerm GCLK] getNet] "  "
}
# free flops: mean arrival
set sum 0; set n 0
foreach pin [get_pins -hierarchical */CLK] {
  set c [get_property $pin arrival_max_rise]
  if {$c ne ""} { set sum [expr {$sum + $c}]; incr n }
}
puts "mean CLK pin arrival over $n pins: [expr {$sum / $n}]"
