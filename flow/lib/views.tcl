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

# Planned tree of a placed partition
# An unbuffered clock net would give the top a clock pin of about 2 pF and
# an insertion delay of none, which puts the top's flops a whole partition
# tree away from the partition's. The view gets a root buffer at the pin
# and the middle of the planned pin-to-flop range as ideal latency
# (320 ps at SS, scaled for the other corners as the bank's tree scales).
set view_roots {}
if {!$::clock_tree_built} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm  [$block findBTerm [get_full_name $port]]
      set inner  [$bterm getNet]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] view_root_[$bterm getName]]
      set outer  [odb::dbNet_create $block view_root_[$bterm getName]]
      $bterm disconnect
      $bterm connect $outer
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
      set box [$bterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend view_roots [list $bterm $buffer $outer $inner]
    }
  }
  set planned_latency [expr {320 * [dict get {slow 1.0 typical 0.8 fast 0.65} $corner]}]
  set_clock_latency $planned_latency [all_clocks]
  puts "views: placed view with root buffers and $planned_latency ps of planned latency"
}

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
set model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $model

# The model's tree paths come from the clock network as propagated even
# on an ideal clock (378 to 1,174 ps on the walk at r27), and the top's
# tree builder balances to them, so a placed view states the planned
# latency there.
if {!$::clock_tree_built} {
  set file [open $model]
  set text [read $file]
  close $file
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set value [format %.5f $planned_latency]
  puts "views: [regsub -all $tree_path $text "\\1$value\\2$value\\3" text] tree paths set to $value ps"
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}

# The root buffers go before the abstract, whose obstructions they would
# otherwise stretch over the pins at the edge (DRT-0073 at the top).
foreach root $view_roots {
  lassign $root bterm buffer outer inner
  $bterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $outer
  $bterm connect $inner
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
