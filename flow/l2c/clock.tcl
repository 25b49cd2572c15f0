# ============================================================================
# clock.tcl : top level clock tree settings
# ============================================================================

# The spine and the centre column carry the tree on M5, whose resistance is
# well under the platform's average clock wire.
set_wire_rc -clock -layer M5
