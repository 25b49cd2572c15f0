# ============================================================================
# l2c_bank_reduced.toml : cache bank partition sign-off, reduced revision
# ============================================================================

# The base configuration applies whole, with the locked limits that it
# includes. Run with -D variant=reduced, which points the
# databases at the reduced flow's results (make release does).
include = "signoff/l2c_bank.toml"
name    = "l2c_bank-reduced"

# The base revision's signed-off variant, eco if it closed after its ECO round
[vars]
closed = "eco"

# ----------------------------------------------------------------------------
# Frozen netlist
# ----------------------------------------------------------------------------
# The RTL is frozen, so against the closed base only sizing and buffering may
# differ, and every port keeps its edge and its place in the order.
[frozen]
start = "build/results/asap7/l2c_bank/$closed/6_final.odb"
keep  = ["ports", "logic", "pin_order"]
