# ============================================================================
# config.mk : translator top level settings
# ============================================================================

export DESIGN_NAME     = l2c
export DESIGN_NICKNAME = l2c

# Partition views come from the partitions' closed databases, the variant
# that the Makefile passes (eco for the base, reduced_eco for the reduced
# revision), or from the partitions' runs of the same variant without it.
PARTITION_VARIANT ?= $(FLOW_VARIANT)
PARTITION_VIEWS = build/results/asap7/$(1)/$(PARTITION_VARIANT)/$(1)

export MACRO_LIBS = $(KIT_LIB)/fakeram_256x64.lib
export MACRO_LEFS = $(KIT_LEF)/fakeram_256x64.lef

# The ci variant synthesizes the top alone for the early constraint check,
# with each partition a black box of its RTL ports, so that it needs no
# partition run.
ifeq ($(FLOW_VARIANT),ci)
export MACRO_LIBS += $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_128x64.lib $(KIT_LIB)/fakeram7_64x28.lib
else
export MACRO_LEFS += $(call PARTITION_VIEWS,l2c_bank).lef $(call PARTITION_VIEWS,l2c_walk).lef
endif

include flow/lib/common.mk

ifeq ($(FLOW_VARIANT),ci)
export SYNTH_BLACKBOXES = l2c_bank l2c_walk
else
export SLOW_LIB_FILES    += $(call PARTITION_VIEWS,l2c_bank)_slow.lib    $(call PARTITION_VIEWS,l2c_walk)_slow.lib
export FAST_LIB_FILES    += $(call PARTITION_VIEWS,l2c_bank)_fast.lib    $(call PARTITION_VIEWS,l2c_walk)_fast.lib
export TYPICAL_LIB_FILES += $(call PARTITION_VIEWS,l2c_bank)_typical.lib $(call PARTITION_VIEWS,l2c_walk)_typical.lib
export ADDITIONAL_LIBS   += $(call PARTITION_VIEWS,l2c_bank)_slow.lib    $(call PARTITION_VIEWS,l2c_walk)_slow.lib
export ADDITIONAL_GDS     = $(dir $(call PARTITION_VIEWS,l2c_bank))6_final.gds $(dir $(call PARTITION_VIEWS,l2c_walk))6_final.gds
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The partitions come as views, so the files that only they use are left
# out, and the top keeps the package, the clock gate and its journal's
# memory wrapper.
SHARED_FILES = rtl/l2c_pkg.sv rtl/l2c_clock_gate.sv rtl/l2c_sram_256x64.sv

export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; \
  files = lambda name: json.load(open(name))['files']; \
  inner = set(files('designs/l2c_bank.json') + files('designs/l2c_walk.json')) - set('$(SHARED_FILES)'.split()); \
  print(' '.join(f for f in files('design.json') if f not in inner))")
ifeq ($(FLOW_VARIANT),ci)
export VERILOG_FILES = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
endif
export SDC_FILE      = constraints/l2c.sdc

# ----------------------------------------------------------------------------
# Scan chains, by clock and scan port index
# ----------------------------------------------------------------------------
export SCAN_CHAINS = clk:24,25,26,27,28,29 clk_reg:30

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Across: two banks (186.624 um), the walk (192.456 um) and the two
# channels beside it, which the partitions' track snap leaves at 11.664 and
# 11.616 um. Up: two banks (116.1 um) and the 12 um spine. The core lies
# 1.08 um inside the die on every side, which gives 2.40:1.
export DIE_AREA  = 0 0 591.216 246.36
export CORE_AREA = 1.08 1.08 590.136 245.28

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.50

# Timing-driven placement stopped in its second repair pass on a port buffer
# (RSZ-2008, wire step options empty), so the top places by wire length and
# leaves repair to the resize step.
export GPL_TIMING_DRIVEN = 0

# Slew and capacitance are repaired with margins, and long nets get
# repeaters after the placement repair (flow/l2c/resize.tcl): the routed
# slews of r66 read a median 1.29 and a 90th percentile of 1.89 times their
# placement estimates on the 364 pins over the limit at SS, and a 40%
# margin covers about 80% of them. ECO_REPAIR_DESIGN stays off at the top
# (see the Makefile).
export SLEW_MARGIN     = 40
export CAP_MARGIN      = 20
export POST_RESIZE_TCL = $(DESIGN_DIR)/resize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# After the tree the top's flops are brought to the clock budget against
# the partitions' pins, and the journal SRAMs are clocked ahead of them.
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# The SDC holds 8 ps of hold uncertainty, and the margin on top of it is
# that of the bank. At 15 ps the repair padded about 2,000 shift links that
# held by 8 to 15 ps before it (run r35).
export HOLD_SLACK_MARGIN = 8

# Register clock pins with more than 55 ps of estimated slew, or more than
# 50 um from their leaf, get a buffer of their own: r68 left four journal
# queue flops at 60.5 ps at TT against sign-off's 60 ps.
export CLOCK_SINK_SLEW     = 55
export CLOCK_SINK_DISTANCE = 50

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis, and sign-off judges the drop from the bumps in any case.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Above M3 the top carries no cell pins, only long bus wires, so global
# routing holds back less of those layers than the platform's 25%.
export LAYER_ADJUSTMENTS = M4 0.10 M5 0.10 M6 0.10 M7 0.10

# The trunks of clk and clk_reg keep their double spacing. The roots of the
# 198 gated clocks (hazard slots, merge and journal queues) are at most
# 56 um long, where the rule changes little, and each congested one made
# global routing restart its overflow iterations (GRT-0273).
export KEEP_CLOCK_NDR = clk clk_reg clknet_*_clk clknet_*_clk_regs

# The spine and the channel heads beside it overflowed global routing by
# about 3,900 tracks (run r15). Routing goes on through any overflow that is
# left, so that the detailed route and sign-off report it.
export PRE_GLOBAL_ROUTE_TCL = flow/l2c/route.tcl

# Slew, setup and hold are repaired again with the global routes. The tree's
# repair estimates clock wires at M5's resistance along straight lines: r47's
# top ended that repair 5.2 ps short of hold on one endpoint, and read
# -29.5 ps on 608 endpoints with its global routes and -36.9 ps on 746
# under sign-off's extraction. On that tree the repair with global routes
# added 517 hold buffers and mended 267 slew misses in 15 minutes, and met
# hold to its 8 ps margin (run r54). The global route of r47 left no
# overflow at the banks' corners, where overflow had stopped the
# incremental reroute in r18.
export SKIP_INCREMENTAL_REPAIR = 0

export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router runs to its own end. Against the partitions' present views it
# went from 12,586 markers to 4 in five passes (run r48), where the cap of
# four extra passes, set when r18's second pass stood at 5,336, left those
# 4 M3 spacing markers beside the grid's via stacks.

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = flow/l2c/final_report.tcl

# ----------------------------------------------------------------------------
# Reduced revision
# ----------------------------------------------------------------------------
# The northern neighbour takes 5% of the base height, 12.32 um, across the
# north edge. Both partition rows lose 6.16 um and the spine moves down by
# as much. The pins and the chains' order are copied from the base
# revision's final database, so that the pins keep their places and the
# netlist differs only by sizing and buffering. The core ends on its 859th
# row, 1.03 um below the die edge. With 858 rows the northern banks stood
# 0.24 um lower, beside the top pins of the base's west and east band.
ifeq ($(FLOW_VARIANT),reduced)
export DIE_AREA              = 0 0 591.216 234.04
export CORE_AREA             = 1.08 1.08 590.136 233.01
export FOOTPRINT_TCL         = $(DESIGN_DIR)/floorplan_reduced.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_order.tcl
export BASE_DATABASE        ?= build/results/asap7/l2c/eco/6_final.odb
endif
