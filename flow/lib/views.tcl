# ============================================================================
# views.tcl : partition LEF abstract and one corner's timing model
# ============================================================================

# Run once a corner, with CORNERS naming that corner alone. With several
# corners loaded, every model gets the slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# VIEW_STAGE names an earlier database (4_cts), from which the top can
# start before the partition is routed, with placement parasitics.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Before the tree the clock net is one unbuffered net, and a propagated
# clock would put its delay into every arc, so placement views keep ideal
# clocks.
set ::env(VIEWS_WITHOUT_DRIVER) 1
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
source $::env(CONSTRAINTS_SDC)

set corner $::env(CORNERS)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The model carries the tree's insertion delay in its arcs, so the source
# latency is left out.
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
