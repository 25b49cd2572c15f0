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
export SCAN_CHAINS = clk:0,1,2,3,4,5,6,7

# Each chain starts and ends on a flop of the free clock, since its first
# and last flops are port registers that sign-off holds within 5% of the
# period of the mean arrival. Run r63 ended chain 3 and began chain 4 on a
# waiter link row whose gate hung on the register branch's leaf level,
# 90.8 ps after the mean at SS (run r65).
export SCAN_PORT_FLOPS = free

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The walk keeps the banks' height, and the channels to the southern banks
# set its width. The width moves in steps of 0.432 um, the common pitch of
# the site and of the M5 tracks, and by an even number of them, so that the
# centred AXI pins keep their tracks under the top's south pins. 192.456 um
# is the narrowest such width that holds both channels within 12 um (11.664
# and 11.616 um as the top places it). The routed walk of run r63 held
# 9,181 um2 of cells beside 898 um2 of SRAMs, which with the taps fill about
# 47% of this 190.296 x 113.94 um core, under the floorplan check's 48%.
export DIE_AREA  = 0 0 192.456 116.1
export CORE_AREA = 1.08 1.08 191.376 115.02

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# One site of padding on each side keeps the M1 pins of neighbouring cells
# apart. Without it the router left 4,422 spacing and short markers on M2 to
# M5 after four passes (run r16). The padded cells fill 56% of the free core
# of the 192.456 um walk, and the timing-driven placer raises the target by
# about 0.03. At a target of 0.64 the cells left strips along the core's
# east and south edges at half the density of the rest, and global routing
# of the netlist of c1e2d05 still had 801 tracks of horizontal overflow in
# the middle after 15 iterations and did not converge (run r74). At 0.58
# they cover the core and the same netlist reads -19.0 ps after placement
# (r74: -34.4 ps), and global routing ends with no overflow after 26
# iterations (run r77).
export PLACE_DENSITY                      = 0.58

# Global placement runs without its routability mode. On the 192.456 um
# core that mode inflated cells and went back to its snapshot 29 times, and
# the placement of a9f1044 read -1,045.9 ps (TNS -575 ns) after the
# placement repair, with the pick of the miss table's handoff spread over
# the core (run r71). Without it the same netlist read -13.8 ps (TNS
# -0.63 ns, run r73), and the same core with the netlist of 1df7ac3, or the
# old 164.808 um core with this netlist, read -17.9 and -65.0 ps with the
# mode on (run r72).
export GPL_ROUTABILITY_DRIVEN             = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Setup repair after the tree works on the worst tenth of the failing
# endpoints. Over all of them it spent more than 40 minutes on 1,709
# endpoints without moving the worst slack (-29 ps, a miss-table clock gate
# enable).
export TNS_END_PERCENT = 10

# The gates are levelled to the free flops, which put their clock pins a
# gate and a subtree ahead of the flops that launch their enables: the tree
# of r40 started repair at -224.8 ps on 4,310 endpoints, the worst at the
# miss table's slot gates and the waiters' link gates, which read -8.6 and
# -21.8 ps at placement with ideal clocks (r37). Gates whose enable binds
# move later where their flops' paths allow (flow/lib/balance_gates.tcl),
# keeping 10 ps of hold at the gated flops.
export GATE_SKEW_HOLD_MARGIN = 10

# Tree buffers whose edge exceeds 45 ps once the gates are moved take a
# stronger master (flow/lib/tree_drivers.tcl). The gates moved onto the
# fifth level of the register branch left its BUFx8 drivers at 60 to 83 ps
# of edge, and the fill buffer's slot-state registers below them 49 ps
# after the free registers' mean (run r103). Sized, the tree read -137.0
# ps (TNS -32.0 ns) before its repair against -160.4 ps (TNS -59.0 ns)
# (run r107).
export TREE_DRIVER_SLEW = 45

# A register or latch clock pin that its leaf reaches with more than 55 ps
# of estimated slew, or from more than 50 um, gets a buffer of its own
# beside it (flow/lib/clock_sinks.tcl). In run r63 a scan lockup latch and
# the flop before it sat 76 um from their leaf buffer and read 82.8 ps at
# TT against sign-off's 60 ps (run r65); on r63's tree the rule buffers 11
# pins in 5 groups and the worst estimate goes from 60.7 to 50.5 ps.
export CLOCK_SINK_SLEW     = 55
export CLOCK_SINK_DISTANCE = 50

# Hold is repaired to 8 ps, as at the bank and the top. At the common 15 ps
# the tree's repair added 1,005 hold buffers in run r42, and with them the
# walk went from no overflow to 148 tracks of overflow at global routing.
export HOLD_SLACK_MARGIN = 8

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# M2 carries the cells' pin access and M3 and M4 the via stacks of the
# grid, so global routing holds back more of them and sends the longer wires
# to M5 and M6. With 40% held back on M2 and 20% on M4, global routing found
# no overflow while the router left 18,000 markers on M2 after its first pass
# (run r22). M4 holds back 35%: at 40% the netlist of the sized tree
# (run r107) ended global routing with one track of overflow on M4 after 30
# iterations, where run r103's converged after 26, and at 35% it ended with
# none at 55.3% use, as the reduced walk does (run r94).
export LAYER_ADJUSTMENTS = M2 0.65 M3 0.50 M4 0.35 M5 0.25 M6 0.15

# Only the trunk of clk keeps the tree's double spacing. The tree gave the
# rule to 1,039 nets, most of them the roots below the miss table's and the
# waiters' 511 clock gates, which crowd the middle of the core: run r44
# ended global routing with 31 tracks of overflow there, and a probe of the
# same tree with the rule on the trunk's 4 nets alone routed with none at
# 53.7% use, in 3 minutes against 19.
export KEEP_CLOCK_NDR = clk clknet_*_clk

# Global routing assigns layers by resistance. Without it the netlist that
# read -17.0 ps after the tree under the project's SDC read -458.4 ps (TNS
# -745 ns, 4,630 endpoints) on global-route parasitics, its worst paths
# through nets of the miss table of about 90 um between pins that carried 47
# fF and up to 295 ps of wire delay behind x2 buffers (run r77). With it the
# same tree reads -69.8 ps (TNS -6.9 ns) with no overflow (run r79).
export ENABLE_RESISTANCE_AWARE = 1

# The repair after global routing runs in a step of its own
# (flow/lib/grt_repair.tcl, make grt-l2c_walk), not in the flow's
# global-route step, where the slew repair ran at about 610 nets a minute
# (runs r86 and r91). The ECO round on the routed database cannot reach the
# miss table's long nets: its buffers went in beside their drivers and its
# routed result read -176.0 ps against an estimate of -4.1 ps (run r87).
# The global routes under-read those nets: r81's read -59.4 ps where the
# same netlist read -173.3 ps routed, and with 1.25 times the layers'
# capacitance they read -172.9 ps (runs section 2.63). The step repairs on
# that scale. In a session of its own on r81's routes the setup repair took
# -163.9 ps to -88.7 ps in 190 iterations and 37 minutes. The repair's
# iteration bound holds only its first phase: r92 reached -82.7 ps at
# iteration 250 and went on through its later phases to -87.8 ps in 38
# minutes, and routed at -85.1 ps (runs section 2.64).
export SKIP_INCREMENTAL_REPAIR   = 1
export GRT_CAP_SCALE             = 1.25
export GRT_REPAIR_MAX_ITERATIONS = 250

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The router runs to its own end. Runs r16 and r19 capped it at three
# passes, when it had not ended after four passes and two hours with M2
# crowded; the layer reserves above now hold M2 back (run r36).
#
# An ECO round clears the wires of the scan-enable leaf nets before its
# first route attempt (flow/lib/eco.tcl): r85's first round stopped twice
# on DRT-1231 at flops' SE pins of such nets and then routed every net
# again.
export ECO_CLEAR_SCAN_ENABLE = 1

# ----------------------------------------------------------------------------
# Reduced revision
# ----------------------------------------------------------------------------
# The walk loses 6.16 um of height and is 20 steps narrower than the base,
# 10 on each side, so that its AXI pins stay under the top's unmoved south
# pins. It leaves 5.184 and 5.136 um to the wider reduced banks. The cells
# of r63's routed walk would fill about 52% of its 181.656 x 107.73 um core
# against the revision's 56%. At this width runs r46 and r49 put the
# register branch of the tree 75 ps later at the fill buffer than the
# gates' branch, and the tree's repair held at -112.8 ps.
ifeq ($(FLOW_VARIANT),reduced)
export DIE_AREA  = 0 0 183.816 109.94
export CORE_AREA = 1.08 1.08 182.736 108.86

# The chains are stitched in the closed base's order, read from its final
# database, so that the netlist differs from it only by sizing and
# buffering. The base closes in its eco variant (make signoff). They are
# stitched after the first global placement, so that the main placement
# pulls each flop to its neighbours in the chain. Stitched after the main
# placement, the base's order took the nets to the scan inputs from 81,581
# um of half-perimeter (the base) to 123,470 um, the placement read
# -67.4 ps (TNS -1.43 ns), and global routing ended with 1,304 tracks of
# overflow in the middle of the core (run r89). Stitched ahead of it, the
# same nets take 84,644 um, all nets 434,168 um against 493,243 um, and the
# placement reads -30.3 ps (TNS -0.08 ns, run r90).
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_order.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_LIB)/supplies.tcl
export BASE_DATABASE        ?= build/results/asap7/l2c_walk/eco/6_final.odb

# The gates may take 40 ps of their flops' hold, which the tree's hold
# repair then restores. At 10 ps of kept hold each of the miss table's head
# gates could move 48 ps at most, and the tree's repair held at -125.3 ps
# (run r46, with 40 ps: -112.8 ps in r49).
export GATE_SKEW_HOLD_MARGIN = -40

# Global routing holds back less of the horizontal layers M2 and M4. The
# reduced core has 10% less area for the same cells, and with the base's
# reserves global routing ended with 13 tracks of overflow at 61.1% use, all
# of it one track over in single gcells of the miss table, 11 of the 13 on
# the horizontal layers M2, M4 and M6 (run r90). With 60 overflow iterations
# in place of 30 it ended with 61, 58 of them horizontal (run r93).
export LAYER_ADJUSTMENTS = M2 0.60 M3 0.50 M4 0.35 M5 0.25 M6 0.15
endif
