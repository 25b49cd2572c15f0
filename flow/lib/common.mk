# ============================================================================
# common.mk : flow settings shared by every level
# ============================================================================

export PLATFORM = asap7
export FLOW_LIB = flow/lib
export KIT_LIB  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT gives the flops and clock buffers, SLVT is there for the paths that
# need it.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The ports are driven by the RVT buffer that the specification names, so its
# library is read at both corners while DONT_USE_CELLS keeps RVT out.
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(MACRO_LIBS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS)
export ADDITIONAL_LEFS   = $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export SYNTH_MEMORY_MAX_BITS   = 65536
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FOOTPRINT_TCL      = $(DESIGN_DIR)/floorplan.tcl
export PDN_TCL            = $(DESIGN_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export MACRO_PLACE_HALO   = 1 1
export REMOVE_ABC_BUFFERS = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops become scan flops once the floorplan is set, and the chains are
# stitched by location once global placement has put them in place.
export POST_FLOORPLAN_TCL    = $(FLOW_LIB)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/global_place.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_RESIZE_TCL        = $(FLOW_LIB)/supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_LIB)/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# ORFS unsets SDC_FILE before the tree, so the hook finds it by this name.
export CONSTRAINTS_SDC        = $(SDC_FILE)
export PRE_CTS_TCL            = $(DESIGN_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/pre_route.tcl

# ASAP7's technology LEF has no antenna rules, so there is nothing for the
# router's antenna repair to do.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The kit's SRAMs come as LEF abstracts with no layout.
export GDS_ALLOW_EMPTY = fakeram.*

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 0
