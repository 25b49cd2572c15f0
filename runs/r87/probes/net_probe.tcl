# Probe of run r87 (runs/README.rst section 2.63): the net that drives u_miss_table/_39250_/A1 and its
# pins; run by the flow's 'run' target with PROBE_ODB and PROBE_SPEF set; not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(PROBE_SPEF) }
set block [ord::get_db_block]
set iterm [$block findITerm u_miss_table/_39250_/A1]
set net [$iterm getNet]
puts "net: [$net getName], [$net getITermCount] pins"
foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; puts [format "net:   %s %s at %.2f %.2f" [[$it getInst] getName]/[[$it getMTerm] getName] [[[$it getInst] getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}]] }
report_net -digits 1 [$net getName]
report_checks -path_delay max -through [get_pins u_miss_table/_39250_/A1] -fields {slew cap fanout} -digits 1 -corner slow -format end
