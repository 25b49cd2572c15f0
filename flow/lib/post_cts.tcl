# ============================================================================
# post_cts.tcl : SRAM clocks, gate balance, port budgets, then repair
# ============================================================================

source $::env(FLOW_LIB)/macro_clocks.tcl
source $::env(FLOW_LIB)/balance_gates.tcl
attach_macro_clocks

# The port delays count from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

balance_clock_gates clk
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper -setup

# At the top, hold repair can stop at its buffer limit (RSZ-0060) while
# the partitions' clock latency is far from the top's. The run then goes
# on, so that routing and sign-off show what is left.
if {[catch {repair_timing_helper -hold} message]} {
  puts "post_cts: hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
global_connect
