# ============================================================================
# resize.tcl : repeaters on the top's long nets after the placement repair
# ============================================================================

# The top's long nets cross the spine and the channels, where the routed
# wires come out slower than the placement estimate: of the 364 pins over
# the 320 ps slew limit at SS in run r66, the routed slew read a median
# 1.29 and at most 3.2 times the placement estimate of the same netlist
# (5_1_grt.odb), worst on the fill buses that u_steer/u_fill drives to the
# four banks, about 300 um each from one INVx4 (fill_flags[5]: 218 ps
# estimated, 689 ps routed). The flow's slew repair keeps a 40% margin
# (SLEW_MARGIN), and this repair puts a repeater at least every 150 um, so
# that no long wire is left to one driver whatever its route.
log_cmd repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

source $::env(FLOW_LIB)/supplies.tcl
