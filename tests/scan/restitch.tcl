# ============================================================================
# restitch.tcl : stitch a placed database again, without saving it
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 1_synth.sdc

# Lockups from the flow's own stitch
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

source $::env(FLOW_LIB)/scan_stitch.tcl
