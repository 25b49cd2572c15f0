# Probe of run r81 (runs/README.rst section 2.62), run by the flow's 'run' target with RUN_SCRIPT; not part of the flow or CI
# Does a resize drop a routed net's parasitics read from SPEF?
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
if {$::env(PROBE_MODE) eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set spef /work/main/build/signoff/l2c_walk.base-routed/parasitics
read_spef -corner slow $spef/SS.spef
read_spef -corner fast $spef/FF.spef
report_worst_slack -max
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -corner slow] 0]
set cands {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] eq "output"} {
    set net [get_nets -of_objects $pin]
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match "*_ASAP7_75t_L" $master]} { lappend cands [list [get_full_name $inst] $master [get_full_name $net]] }
  }
}
foreach c $cands { puts "diag: candidate $c" }
set c [lindex $cands 2]
lassign $c inst master net
puts "diag: before"
report_net -digits 3 $net
report_worst_slack -max
set new [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
replace_cell $inst $new
puts "diag: after replace_cell $inst $master -> $new"
report_net -digits 3 $net
report_worst_slack -max
