# ============================================================================
# config.mk : cache bank partition settings
# ============================================================================

export DESIGN_NAME     = l2c_bank
export DESIGN_NICKNAME = l2c_bank

export MACRO_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram_256x64.lib
export MACRO_LEFS = $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef

include flow/lib/common.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/l2c_bank.json'))['files']))")
export SDC_FILE      = constraints/l2c_bank.sdc

# ----------------------------------------------------------------------------
# Scan chains, by clock and scan port index
# ----------------------------------------------------------------------------
export SCAN_CHAINS = clk:0,1,2,3

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds 6,320 um2 of macros and about 4,600 um2 of cells once scan
# and repair have grown the 3,740 um2 of synthesis, which is 52% of its
# 21,018 um2. The height is shared with the walk and sets the top's 2.4:1
# outline, and it leaves a 30 um strip under the 84 um macro row.
export DIE_AREA  = 0 0 186.624 116.1
export CORE_AREA = 1.08 1.08 185.544 115.02

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.62

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The SDC already carries the 8 ps hold uncertainty. The margin on top covers
# the 4 to 6 ps by which hold inside a partition reads worse in flat timing,
# and no more: at 15 ps r24 added 282 buffers where hold already passed.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Reduced revision
# ----------------------------------------------------------------------------
# The strip along the top's north edge takes 6.16 um from each partition
# row. The core keeps the base core's area, 10.8 um wider, so that the
# frozen netlist meets the base's density.
ifeq ($(FLOW_VARIANT),reduced)
export DIE_AREA  = 0 0 197.424 109.94
export CORE_AREA = 1.08 1.08 196.344 108.86

# The chains are stitched in the closed base's order, read from its final
# database, so that the netlist differs from it only by sizing and
# buffering. The base closes in its eco variant (make signoff).
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_order.tcl
export BASE_DATABASE        ?= build/results/asap7/l2c_bank/eco/6_final.odb
endif
