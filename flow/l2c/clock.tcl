# ============================================================================
# clock.tcl : top level clock tree settings
# ============================================================================

# The spine and the centre column carry the tree on M5, whose resistance is
# well under the platform's average clock wire.
set_wire_rc -clock -layer M5

# The journal's SRAMs leave the tree builder's macro tree, while the
# partitions stay on it with the latency that their views give.
source $::env(FLOW_LIB)/macro_clocks.tcl
detach_macro_clocks fakeram*
