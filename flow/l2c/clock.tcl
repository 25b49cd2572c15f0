# ============================================================================
# clock.tcl : top level clock tree settings
# ============================================================================

# The tree is estimated with the platform's clock wire. With M5's
# resistance in its place, the gated tree of the fill port, which spans
# the centre column, came out more than 100 ps later at global routing
# than at the tree (run t1), where 60% of the clock wire lay on M2 and M3.

# The journal's SRAMs leave the tree builder's macro tree, while the
# partitions stay on it with the latency that their views give.
source $::env(FLOW_LIB)/macro_clocks.tcl
detach_macro_clocks fakeram*
