# =============================================================================
# floorplan_top.mk : top-level settings for the floorplan cases
# =============================================================================
export DESIGN_NAME       = l2c
export PLATFORM          = asap7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
