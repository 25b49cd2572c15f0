# ============================================================================
# scan_three_chains.mk : bank settings with three chains, too few
# ============================================================================
include flow/l2c_bank/config.mk

export SCAN_CHAINS = clk:0,1,2
