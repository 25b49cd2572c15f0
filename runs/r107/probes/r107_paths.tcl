# Probe of run r107 (the probe of run r92, runs/r92/probes/r92_paths.tcl): worst paths on the repaired global routes (scaled capacitance); not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * 1.25}]
  }
}
close $rc_file
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout input} -digits 1
# endpoints by kind
set n 0
foreach path [find_timing_paths -path_delay max -group_path_count 900 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [$path pin]]
  regsub {\[[0-9]+\]} $pin {[*]} kind
  regsub -all {\[[0-9]+\]} $kind {[*]} kind
  incr count($kind)
  if {![info exists worst($kind)] || [$path slack] < $worst($kind)} { set worst($kind) [$path slack] }
}
foreach kind [lsort [array names count]] { lappend rows [list $worst($kind) $count($kind) $kind] }
foreach row [lsort -real -index 0 $rows] { puts [format "kind %8.1f %5d %s" [lindex $row 0] [lindex $row 1] [lindex $row 2]] }
