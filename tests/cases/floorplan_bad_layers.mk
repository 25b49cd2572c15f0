# =============================================================================
# floorplan_bad_layers.mk : bank settings that route up to M7
# =============================================================================
export DESIGN_NAME       = l2c_bank
export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
