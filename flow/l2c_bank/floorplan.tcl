# ============================================================================
# floorplan.tcl : cache bank macro row, keep-outs and pins
# ============================================================================

source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl

# This master is bank 0 (R0). Its outer edges are west and north, and its
# ports sit at the south-east corner, where the top's junction is.
lassign [core_outline] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# Data ways 0 to 3 from the west edge, then the tag macro next to the logic.
# Each is mirrored so that its pin edge faces east into a 6 um escape channel.
# The macros step by a multiple of 0.432 um, the common pitch of the site
# and the M3 and M5 tracks, so that every pin edge has the first one's
# access points. A macro 0.04 um off that phase left eleven of its pins
# without a route (DRT-0255).
set channel 6.0
set phase   0.432
set x       $core_left
set row     [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64]]

foreach macro $row {
  set height [ord::dbu_to_microns [[$macro getMaster] getHeight]]
  set width  [ord::dbu_to_microns [[$macro getMaster] getWidth]]
  place_fixed_macro $macro $x [expr {$core_top - $height}] MY 1
  set x [expr {$x + ceil(($width + $channel) / $phase) * $phase}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The channels stay at 30% so that the hold buffers on the macro inputs can
# sit beside their pins, while the read and write bits still find tracks.
foreach macro $row {
  lassign [outline_of $macro] x1 y1 x2 y2
  keep_out $x2 [expr {$y1 - 1.0}] [expr {$x2 + $channel}] $core_top 30
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Links to steer, merge and the journal go up the east edge from the corner.
set east_pins [ports_of {acc_* rsp_* wt_*}]
place_pin_row $east_pins east 2.0 0.144 M4

# Clock, reset, test, and the miss and fill paths go west along the south edge.
set south_pins [concat [ports_of {clk rst_n scan_en test_mode scan_in* scan_out*}] [ports_of {miss_* fill_*}]]
place_pin_row $south_pins south [expr {$core_right - 2.0}] -0.144 M5
