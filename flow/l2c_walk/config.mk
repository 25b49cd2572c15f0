# ============================================================================
# config.mk : walk engine partition settings
# ============================================================================

export DESIGN_NAME     = l2c_walk
export DESIGN_NICKNAME = l2c_walk

export MACRO_LIBS = $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram7_64x28.lib
export MACRO_LEFS = $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram7_64x28.lef

include flow/lib/common.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/l2c_walk.json'))['files']))")
export SDC_FILE      = constraints/l2c_walk.sdc

# ----------------------------------------------------------------------------
# Scan chains, by clock and scan port index
# ----------------------------------------------------------------------------
export SCAN_CHAINS = clk:0,1,2,3

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The walk keeps the banks' height. Its core holds 898 um2 of macros and
# about 9,960 um2 of cells and taps after scan and repair, 50% of its
# 21,609 um2.
export DIE_AREA  = 0 0 191.808 116.1
export CORE_AREA = 1.08 1.08 190.728 115.02

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.62
