# Probe of run r111, read on run r107's tree before its repair (4_1_cts_tree.odb of variant ctsE); not part of the flow.
# Run with the flow's environment: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/l2c_walk/config.mk FLOW_VARIANT=ctsE run RUN_SCRIPT=<this file>
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/balance_gates.tcl
source $::env(FLOW_LIB)/tree_drivers.tcl
source $::env(FLOW_LIB)/gate_trees.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
clone_gates ICGx5_ASAP7_75t_L
report_worst_slack -max -digits 1
report_tns -digits 1
balance_clock_gates clk
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
skew_clock_gates clk 10
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
size_tree_drivers clk 45
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_tns -digits 1
