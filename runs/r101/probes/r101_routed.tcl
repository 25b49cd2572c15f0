# Probe of r101's skew round once routed: the worst setup and hold paths with their clock paths, and the
# arrival at the new clock buffers and their registers, in the round's own extraction; not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/r101_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1 > $::env(REPORTS_DIR)/r101_hold.rpt
set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/r101_skew_buffers.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_skew_buf_* $name]} continue
  set a [get_property [get_pins $name/A] arrival_max_rise]
  set y [get_property [get_pins $name/Y] arrival_max_rise]
  set s [get_property [get_pins $name/A] slew_max]
  set in [[$inst findITerm A] getNet]
  puts $out [format "%s A %.1f Y %.1f slewA %.1f from %s" $name $a $y $s [$in getName]]
}
close $out
