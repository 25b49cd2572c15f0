# ============================================================================
# clock.tcl : walk engine clock tree settings
# ============================================================================

# The tree runs on M5, whose resistance is well under the platform's
# average clock wire, so the estimate follows that layer.
set_wire_rc -clock -layer M5

source $::env(FLOW_LIB)/macro_clocks.tcl
detach_macro_clocks fakeram*
