# Probe of run r107, read on the tree before its repair (4_1_cts_tree.odb); not part of the flow.
# Run with the flow's environment: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/l2c_walk/config.mk FLOW_VARIANT=<variant> run RUN_SCRIPT=<this file>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set inst [$block findInst clkbuf_5_20_0_clk_regs]
set p [get_pins clkbuf_5_20_0_clk_regs/Y]
puts "before [get_property $p slew_max_rise] [get_property $p slew_max_fall] arr [get_property $p arrival_max_rise]"
$inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
puts "after swap [get_property $p slew_max_rise] arr [get_property $p arrival_max_rise]"
estimate_parasitics -placement
puts "after est [get_property $p slew_max_rise] arr [get_property $p arrival_max_rise]"
report_worst_slack -max
puts "after wns [get_property $p slew_max_rise] arr [get_property $p arrival_max_rise]"
set p [get_pins clkbuf_5_20_0_clk_regs/Y]
puts "new handle [get_property $p slew_max_rise] arr [get_property $p arrival_max_rise]"
report_net -digits 1 clknet_5_20_0_clk_regs
report_checks -through clkbuf_5_20_0_clk_regs/Y -format full_clock -fields {slew cap} -digits 1 -unconstrained -path_delay min
