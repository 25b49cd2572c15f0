# Probe of run r103, read on the tree before its repair (4_1_cts_tree.odb); not part of the flow.
# Run with the flow's environment: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/l2c_walk/config.mk FLOW_VARIANT=<variant> run RUN_SCRIPT=<this file>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/balance_gates.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]
foreach net [tree_nets $root] {
  set drv ""
  set regs 0; set gates 0; set bufs 0; set other 0
  foreach it [$net getITerms] {
    set m [[[$it getInst] getMaster] getName]
    if {[$it isOutputSignal]} { set drv $it; continue }
    if {[regexp {^(SDF|DFF|DLL)} $m]} {incr regs} elseif {[regexp {^ICG} $m]} {incr gates} elseif {[regexp {^BUF} $m]} {incr bufs} else {incr other}
  }
  if {$drv eq ""} continue
  set pin [get_pins [[$drv getInst] getName]/[[$drv getMTerm] getName]]
  set slew [get_property $pin slew_max_rise]
  set arr [get_property $pin arrival_max_rise]
  if {$slew > 35} {
    puts [format "%-40s %-22s slew %6.1f arr %6.1f regs %3d gates %3d bufs %2d other %d" [$net getName] [[[$drv getInst] getMaster] getName] $slew $arr $regs $gates $bufs $other]
  }
}
