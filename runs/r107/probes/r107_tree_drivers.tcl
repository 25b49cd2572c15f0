# Probe of run r107, read on the tree before its repair (4_1_cts_tree.odb); not part of the flow.
# Run with the flow's environment: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/l2c_walk/config.mk FLOW_VARIANT=<variant> run RUN_SCRIPT=<this file>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/balance_gates.tcl
source $::env(FLOW_LIB)/tree_drivers.tcl
source $::env(FLOW_LIB)/launch_skew.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
size_tree_drivers clk 45
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "mean [mean_arrival [register_clock_pins [tree_nets [[[ord::get_db_block] findBTerm clk] getNet]]]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
skew_launch_registers clk 20 -10 45 4 30 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 1
