# ============================================================================
# global_place.tcl : scan chains and supplies after global placement
# ============================================================================

source $::env(FLOW_LIB)/scan_stitch.tcl

# Buffers from timing-driven placement come without supply connections.
global_connect
