# Probe of run r91 (runs/README.rst section 2.63): the repair after global routing with 1.25 times
# the layers' capacitance, in a fresh session on r81's global routes; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * 1.25}]
  }
}
close $rc_file
estimate_parasitics -global_routing
puts [format "probe: before: setup %.1f ps, tns %.1f ns, %d slew violators" [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}] [sta::max_slew_violation_count]]
global_route -start_incremental
repair_design -verbose
puts [format "probe: after design repair: setup %.1f ps, tns %.1f ns, %d slew violators" [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}] [sta::max_slew_violation_count]]
repair_timing -setup -verbose -repair_tns 10 -setup_margin 0
puts [format "probe: after setup repair: setup %.1f ps, tns %.1f ns" [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}]]
