# =============================================================================
# floorplan_bank.mk : bank settings for the floorplan cases
# =============================================================================
export DESIGN_NAME       = l2c_bank
export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
