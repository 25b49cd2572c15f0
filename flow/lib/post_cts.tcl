# ============================================================================
# post_cts.tcl : SRAM clocks, gate balance, port budgets, then repair
# ============================================================================

source $::env(FLOW_LIB)/macro_clocks.tcl
source $::env(FLOW_LIB)/balance_gates.tcl
source $::env(FLOW_LIB)/repair.tcl
source $::env(FLOW_LIB)/clock_sinks.tcl
source $::env(FLOW_LIB)/gate_trees.tcl
source $::env(FLOW_LIB)/launch_skew.tcl
source $::env(FLOW_LIB)/tree_drivers.tcl
attach_macro_clocks

# The port delays count from the mean clock arrival, which exists only
# now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Clock gates that drive their registers without a subtree, where the
# level asks (flow/lib/gate_trees.tcl)
if {[env_var_exists_and_non_empty GATE_TREE_MAX_SINKS]} {
  collapse_gate_trees $::env(GATE_TREE_MAX_SINKS) $::env(GATE_TREE_MAX_UM) $::env(GATE_TREE_CELL) \
    $::env(GATE_TREE_BUFFER)
}

# Clock gates that drive their subtrees' leaves without the root buffer,
# where the level asks (flow/lib/gate_trees.tcl)
if {[env_var_exists_and_non_empty GATE_ROOT_CELL]} {
  remove_gate_roots $::env(GATE_ROOT_CELL)
}

# A copy of each clock gate for each leaf of its subtree, where the level
# asks (flow/lib/gate_trees.tcl)
if {[env_var_exists_and_non_empty GATE_CLONE_CELL]} {
  clone_gates $::env(GATE_CLONE_CELL)
}

balance_clock_gates clk
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Useful skew at the clock gates whose enables bind, where the level asks
if {[env_var_exists_and_non_empty GATE_SKEW_HOLD_MARGIN]} {
  skew_clock_gates clk $::env(GATE_SKEW_HOLD_MARGIN)
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

# Stronger tree buffers where the moved gates slow an edge, where the level
# asks (flow/lib/tree_drivers.tcl)
if {[env_var_exists_and_non_empty TREE_DRIVER_SLEW]} {
  size_tree_drivers clk $::env(TREE_DRIVER_SLEW)
  # The sizing brings the free registers earlier, so the gates are levelled
  # to their new mean, and the drivers that the new moves slow are sized
  # again, where the level asks. On the walk this read -130.7 ps before the
  # repair against -137.0 ps without it, but -64.9 ps at global routing
  # against -52.8 ps (run r110), and the walk does not set it.
  if {[env_var_exists_and_non_empty TREE_DRIVER_REBALANCE]} {
    balance_clock_gates clk
    source $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]
    if {[env_var_exists_and_non_empty GATE_SKEW_HOLD_MARGIN]} {
      skew_clock_gates clk $::env(GATE_SKEW_HOLD_MARGIN)
      source $::env(CONSTRAINTS_SDC)
      set_propagated_clock [all_clocks]
    }
    size_tree_drivers clk $::env(TREE_DRIVER_SLEW)
  }
}

# Earlier clocks for registers that launch failing paths, where the level
# asks (flow/lib/launch_skew.tcl)
if {[env_var_exists_and_non_empty LAUNCH_SKEW_FLOOR]} {
  skew_launch_registers clk $::env(LAUNCH_SKEW_SETUP_MARGIN) $::env(LAUNCH_SKEW_HOLD_MARGIN) \
    $::env(LAUNCH_SKEW_FLOOR) $::env(LAUNCH_SKEW_MAX_LOADS) $::env(LAUNCH_SKEW_MAX_UM) 2
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

# SRAMs 70 ps ahead of their earliest launching register at SS, about
# 45 ps at FF, which covers most of their 50 ps hold
balance_macro_clocks clk 70

# A local buffer for register clock pins that their leaf reaches with too
# slow an edge or from too far, where the level asks
# (flow/lib/clock_sinks.tcl)
if {[env_var_exists_and_non_empty CLOCK_SINK_SLEW]} {
  repair_clock_sinks $::env(CLOCK_SINK_SLEW) $::env(CLOCK_SINK_DISTANCE) BUFx4_ASAP7_75t_L
}

# The tree before repair, kept for analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

estimate_parasitics -placement
repair_timing_helper -setup

repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
