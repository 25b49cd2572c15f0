# ============================================================================
# post_cts.tcl : top level clock budget, journal clocks, then repair
# ============================================================================

source $::env(FLOW_LIB)/macro_clocks.tcl
source $::env(FLOW_LIB)/balance_gates.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/clock_sinks.tcl
source [file join [file dirname [info script]] clock_budget.tcl]

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_budget "after the tree builder"

# ----------------------------------------------------------------------------
# Partition pins together
# ----------------------------------------------------------------------------
set pin_target 230
level_partition_pins clk $pin_target slow

# ----------------------------------------------------------------------------
# Top flops to the budget
# ----------------------------------------------------------------------------
# The tree builder pads the top's registers to the partitions' insertion
# delay with a chain of delay buffers, and at r23 that chain put the top's
# flops 150 to 200 ps after the partitions' flops, which cost about 6,400
# hold buffers on the banks' response paths. The register tree is fed
# from the point of the chain that brings the free flops to the mean
# arrival of the partitions' own flops, each clock pin's arrival plus the
# middle of the range in the partition's view.
set target [partition_flop_arrival clk slow]
puts "clock budget: top flops aimed at [format %.1f $target] ps (slow)"
trim_register_trunk clk $target slow

# Leaves and gates, twice, because each move loads the net that it joins
balance_clock_units clk $target slow
remove_unloaded_clock_buffers
trim_register_trunk clk $target slow
balance_clock_units clk $target slow
remove_unloaded_clock_buffers

# ----------------------------------------------------------------------------
# Journal SRAMs
# ----------------------------------------------------------------------------
# Each SRAM asks 50 ps of hold on its data and address pins, which its own
# flops meet only with hold buffers when both share one arrival. Its clock
# pin goes on the tree net that clocks it 40 ps ahead of the top's flops at
# FF, where hold is judged. Its clock wire is long, and wire delay does not
# scale with the corner, so a lead set at SS was gone at FF (run r31).
set sram_lead 40
lassign [latency_range [top_flop_clock_pins] clk fast] count first fast_mean last
attach_macro_clocks_early clk [expr {$fast_mean - $sram_lead}] fast

# The gates and the SRAMs moved onto the register tree load it, so the
# trunk is set again once they are in place.
trim_register_trunk clk $target slow

source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_budget "after the budget"
report_hold_causes

# A local buffer for register clock pins that their leaf reaches with too
# slow an edge or from too far (flow/lib/clock_sinks.tcl)
if {[env_var_exists_and_non_empty CLOCK_SINK_SLEW]} {
  repair_clock_sinks $::env(CLOCK_SINK_SLEW) $::env(CLOCK_SINK_DISTANCE) BUFx4_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
