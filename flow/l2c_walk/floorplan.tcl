# ============================================================================
# floorplan.tcl : walk engine macros, keep-outs and pins
# ============================================================================

source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl

# The walk sits at the bottom centre of the top. Its links to the top leave
# north and its AXI port leaves south, straight to the die edge.
lassign [core_outline] core_left core_bottom core_right core_top
set channel 6.0

# ----------------------------------------------------------------------------
# Fill buffer
# ----------------------------------------------------------------------------
# Both fill buffer macros stand on the west edge at mid height, between the
# R beats from the south and the fills that leave north. They are mirrored
# so that their pins face east.
set fill_macros [macros_of fakeram7_128x64]
set height      [ord::dbu_to_microns [[[lindex $fill_macros 0] getMaster] getHeight]]
set gap         4.0
set y           [expr {($core_bottom + $core_top - 2 * $height - $gap) / 2}]

foreach macro $fill_macros {
  place_fixed_macro $macro $core_left $y MY 1
  set y [expr {$y + $height + $gap}]
}

# ----------------------------------------------------------------------------
# Waiter store
# ----------------------------------------------------------------------------
# The waiter macros stand on the east edge near the miss path, pins west.
set waiter_macros [macros_of fakeram7_64x28]
set width         [ord::dbu_to_microns [[[lindex $waiter_macros 0] getMaster] getWidth]]
set height        [ord::dbu_to_microns [[[lindex $waiter_macros 0] getMaster] getHeight]]
set y             [expr {$core_top - 12.0 - $height}]

foreach macro $waiter_macros {
  place_fixed_macro $macro [expr {$core_right - $width}] $y R0 1
  set y [expr {$y - $height - $gap}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The channels on the pin side stay at 30% so that hold buffers on the macro
# inputs can sit beside their pins.
foreach macro $fill_macros {
  lassign [outline_of $macro] x1 y1 x2 y2
  keep_out $x2 $y1 [expr {$x2 + $channel}] $y2 30
}
foreach macro $waiter_macros {
  lassign [outline_of $macro] x1 y1 x2 y2
  keep_out [expr {$x1 - $channel}] $y1 $x1 $y2 30
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set step      0.096

set north_pins [ports_of {clk rst_n scan_en test_mode scan_in* scan_out* miss_* fill_* wr_* wdone_* cfg_*}]
set start      [expr {($die_width - [llength $north_pins] * $step) / 2}]
place_pin_row $north_pins north $start $step M5

set south_pins [ports_of axi_*]
set start      [expr {($die_width - [llength $south_pins] * $step) / 2}]
place_pin_row $south_pins south $start $step M5

# The AXI band's 397 pins stand two M5 tracks apart, and every wire to
# them turns down through M4 and M2 within a few microns of the edge. In
# run r42 the placed walk routed globally with no overflow, but once the
# tree's repair had put its buffers beside those pins, 78 of the 124
# overflowing regions lay at x 60 to 80 um, y 0 to 20 um. The cells under
# the band and 12 um north of it are held to 40% so that the wires have
# room to turn.
set band_end [expr {$start + [llength $south_pins] * $step}]
keep_out [expr {$start - 4.0}] $core_bottom [expr {$band_end + 4.0}] [expr {$core_bottom + 12.0}] 40
