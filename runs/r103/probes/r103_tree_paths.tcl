# Probe of run r103, read on the tree before its repair (4_1_cts_tree.odb); not part of the flow.
# Run with the flow's environment: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/l2c_walk/config.mk FLOW_VARIANT=<variant> run RUN_SCRIPT=<this file>
# Probe: worst paths on the tree before its repair (4_1_cts_tree.odb); not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts_tree.odb 3_place.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 -group_path_count 2
