# Probe of run r81 (runs/README.rst section 2.63): the slew repair on r81's global routes with
# conditions of the flow's session added; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
puts [format "probe: before: setup %.1f ps, tns %.1f ns, %d slew and %d capacitance violators" \
  [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
grt::set_resistance_aware true
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "probe: after: setup %.1f ps, tns %.1f ns, %d slew and %d capacitance violators" \
  [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
