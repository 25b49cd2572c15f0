# ============================================================================
# handoff.tcl : hand-off views of one corner or mode
# ============================================================================

# Run once for each corner with CORNERS naming it alone, and once for each
# mode with HANDOFF_MODE set. With several corners loaded, every model gets
# the slow corner's clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner  $::env(CORNERS)
set name    $::env(DESIGN_NAME)
set out_dir $::env(HANDOFF_DIR)
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The SDC is read as sign-off reads it in that mode, with the tree built,
# so the port budgets carry their reference pins.
if {[info exists ::env(HANDOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  source $::env(CONSTRAINTS_SDC)
  read_spef $::env(HANDOFF_SPEF)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/${name}_$::env(HANDOFF_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------
# The model is written as the flow's partition views are, without the port
# driver and with the tree's insertion delay in its arcs, but from sign-off's
# parasitics.
set ::env(VIEWS_WITHOUT_DRIVER) 1
source $::env(CONSTRAINTS_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -scene $corner $out_dir/${name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
}
