# ============================================================================
# views.tcl : partition LEF abstract and one corner's timing model
# ============================================================================

# Run once a corner, with CORNERS naming that corner alone. With several
# corners loaded, every model gets the slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(VIEWS_WITHOUT_DRIVER) 1
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay in its arcs, so the source
# latency is left out.
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
