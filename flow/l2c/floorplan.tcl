# ============================================================================
# floorplan.tcl : partitions, journal macros, spine and pin bands
# ============================================================================

source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/pins.tcl

lassign [core_outline] core_left core_bottom core_right core_top
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The banks take the corners with their ports at the inner corner, and the
# walk takes the bottom centre with its AXI pins on the south edge, a
# channel of at most 12 um from each southern bank. The top's own area is
# the centre of the north row and the spine.
set bank_master [[$block findInst u_bank0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set walk_master [[$block findInst u_walk] getMaster]
set walk_width  [ord::dbu_to_microns [$walk_master getWidth]]
set walk_height [ord::dbu_to_microns [$walk_master getHeight]]

set spine_bottom [expr {$core_bottom + $bank_height}]
set spine_top    [expr {$core_top - $bank_height}]
set east_column  [expr {$core_right - $bank_width}]
set walk_left    [expr {($core_left + $core_right - $walk_width) / 2}]

# Each moves inward by less than a track pitch to put its pins on tracks.
place_fixed_block [$block findInst u_bank0] $core_left   $spine_top   R0    1 -1
place_fixed_block [$block findInst u_bank1] $east_column $spine_top   MY   -1 -1
place_fixed_block [$block findInst u_bank2] $core_left   $core_bottom MX    1  1
place_fixed_block [$block findInst u_bank3] $east_column $core_bottom R180 -1  1
place_fixed_block [$block findInst u_walk]  $walk_left   $core_bottom R0    1  1

# ----------------------------------------------------------------------------
# Journal macros
# ----------------------------------------------------------------------------
# Both journal batches stand against the north edge at the two sides of the
# centre region, pins facing its middle, where the register port enters.
# They abut the banks, because a narrower gap leaves row stubs that no
# strap reaches. The banks stand where their track snap put them, up to
# 48 nm inside the nominal column, so each macro is set from the bank's
# placed edge and rounded away from it onto the site grid. From the
# nominal column both overlapped a bank by 24 and 4 nm (run r35).
set journal     [macros_of fakeram_256x64]
set height      [ord::dbu_to_microns [[[lindex $journal 0] getMaster] getHeight]]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set west_edge   [[[$block findInst u_bank0] getBBox] xMax]
set east_edge   [expr {[[[$block findInst u_bank1] getBBox] xMin] - [[[lindex $journal 0] getMaster] getWidth]}]
set journal_top [expr {$core_top - $height}]

set west_journal [ord::dbu_to_microns [expr {($west_edge + $site_width - 1) / $site_width * $site_width}]]
set east_journal [ord::dbu_to_microns [expr {$east_edge / $site_width * $site_width}]]
place_fixed_macro [lindex $journal 0] $west_journal $journal_top MY 1
place_fixed_macro [lindex $journal 1] $east_journal $journal_top R0 1

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The channels beside the walk are left to repeaters, with top cells at
# most 20% of them. A gap wider than a channel would be top area, so it
# gets no keep-out, and the floorplan check fails it.
set left_gap_start  [lindex [outline_of [$block findInst u_bank2]] 2]
set left_gap_end    [lindex [outline_of [$block findInst u_walk]] 0]
set right_gap_start [lindex [outline_of [$block findInst u_walk]] 2]
set right_gap_end   [lindex [outline_of [$block findInst u_bank3]] 0]
foreach {gap_start gap_end} [list $left_gap_start $left_gap_end $right_gap_start $right_gap_end] {
  if {$gap_end - $gap_start <= 12.0} {
    keep_out $gap_start $core_bottom $gap_end $spine_bottom 20
  }
}

foreach macro $journal {
  lassign [outline_of $macro] x1 y1 x2 y2
  keep_out [expr {$x1 - 1.0}] [expr {$y1 - 1.0}] [expr {$x2 + 1.0}] $core_top
}

# Where the banks' pin rows face the spine, their fill and miss buses and
# the west and east links run side by side in 12 um. Top cells stay sparse
# there and up to 6 um past each corner, so that their pins leave M2 to
# those wires (the spine overflowed there in run r15).
proc spine_pin_span {inst low high} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $low - 1.0 && $y < $high + 1.0} {
      lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

set centre_x [expr {($core_left + $core_right) / 2}]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  lassign [spine_pin_span [$block findInst $name] $spine_bottom $spine_top] x1 x2
  if {$x2 < $centre_x} {
    set x2 [expr {$x2 + 6.0}]
  } else {
    set x1 [expr {$x1 - 6.0}]
  }
  puts "spine keep-out beside $name: $x1 to $x2 um"
  keep_out $x1 $spine_bottom $x2 $spine_top 20
}

# The buses of both banks of a side leave the spine past its corner, where
# global routing still overflowed by one track on about 40 edges, each
# shared with buffers and clock leaves placed in the spine (run r31). Top
# cells fill at most 1% of the spine from 6 um inside the banks' last pin
# to 12 um past their corner. A hard keep-out there would hold the spine's
# tap and row-end cells, which detailed placement then rejects (DPL-0033).
foreach {name side} {u_bank0 west u_bank1 east} {
  lassign [spine_pin_span [$block findInst $name] $spine_bottom $spine_top] x1 x2
  lassign [outline_of [$block findInst $name]] left bottom right top
  if {$side eq "west"} {
    set hard_from [expr {$x2 - 6.0}]
    set hard_to   [expr {$right + 12.0}]
  } else {
    set hard_from [expr {$left - 12.0}]
    set hard_to   [expr {$x1 + 6.0}]
  }
  puts "spine corner kept clear on the $side: $hard_from to $hard_to um"
  keep_out $hard_from $spine_bottom $hard_to $spine_top 1
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east links enter the spine below its upper 2.5% of the die
# height, which the reduced outline gives up when its spine moves down.
# The 130 pins of an edge alternate between M4 and M6, one track apart.
# The band is taken from the banks as placed, and each end stays one M4
# pitch inside it, because place_pin snaps a pin to the nearest track.
set die_height  [ord::dbu_to_microns [[$block getDieArea] dy]]
set south_edge  [expr {max([lindex [outline_of [$block findInst u_bank2]] 3], [lindex [outline_of [$block findInst u_bank3]] 3])}]
set north_edge  [expr {min([lindex [outline_of [$block findInst u_bank0]] 1], [lindex [outline_of [$block findInst u_bank1]] 1])}]
set track_pitch 0.048
set band_low    [expr {$south_edge + $track_pitch}]
set band_high   [expr {$north_edge - 0.025 * $die_height - $track_pitch}]
set band_step   [expr {($band_high - $band_low) / 129.0}]

place_pin_row [ports_of req_*] west $band_low $band_step {M4 M6}
place_pin_row [ports_of ext_*] east $band_low $band_step {M4 M6}

# AXI pins stand straight under the walk's own AXI pins.
foreach port [ports_of axi_*] {
  set pin_box [[[$block findInst u_walk] findITerm $port] getBBox]
  set x       [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  place_pin_row [list $port] south $x 0 M5
}

# Each AXI net stays one straight wire from its pin to the walk's, where
# the walk's own port buffer takes it. The walk stands on the core's lower
# edge with no rows under it, so a port or repair buffer could only go in
# a channel beside the walk, and the nets to it and back, along the 1 um
# strip under the walk, overflowed global routing by thousands.
foreach port [ports_of axi_*] {
  [[$block findBTerm $port] getNet] setDoNotTouch 1
}

# Clocks, resets, test and the register port are centred on the north edge,
# six M5 tracks apart. Three tracks apart, the router left 123 markers at
# the die edge (run r23), where each pin's via up to M6 met its neighbour's.
set die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set north_pins [ports_of {clk clk_reg rst_n rst_reg_n scan_en test_mode scan_in* scan_out* reg_*}]
set step       0.288
place_pin_row $north_pins north [expr {($die_width - [llength $north_pins] * $step) / 2}] $step M5
