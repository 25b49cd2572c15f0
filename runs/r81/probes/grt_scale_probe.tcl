# Probe of run r81 (runs/README.rst section 2.63): the global-route estimate with the layers'
# capacitance and resistance scaled, against the routed figure; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set rc {M2 4.62311E-02 1.84542E-01 M3 3.63251E-02 1.53955E-01 M4 2.03083E-02 1.89434E-01 M5 1.93005E-02 1.71593E-01 M6 1.18619E-02 1.76146E-01}
foreach {cs rs} {1.0 1.0 1.25 1.0 1.25 1.25 1.4 1.2} {
  foreach {layer r c} $rc {
    set_layer_rc -layer $layer -resistance [expr {$r * $rs}] -capacitance [expr {$c * $cs}]
  }
  estimate_parasitics -global_routing
  puts [format "scale: capacitance x%s resistance x%s: setup %.1f ps, tns %.1f ns, %d failing" $cs $rs \
    [worst_slack -max] [expr {[total_negative_slack -max]/1000.0}] [sta::endpoint_violation_count max]]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -corner slow -format end
}
