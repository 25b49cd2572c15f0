# ============================================================================
# macros.tcl : place memory macros and their keep-outs
# ============================================================================

# Instances of one macro master, in name order
proc macros_of {master} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Put one macro with its lower left corner at x, y (um) in the given
# orientation, and fix it there. The corner is snapped down onto the site
# grid, so that a macro set against the top or right core edge stays inside.
# With pins_on_tracks, y also lands on the M4 track pitch, because the
# SRAMs' M4 pins sit on that pitch from their origin and the router left
# an off-track pin unconnected (DRT-0206).
proc place_fixed_macro {inst x y orient {pins_on_tracks 0}} {
  set site       [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set y_grid     $row_height
  if {$pins_on_tracks} {
    set pitch  [[[ord::get_db_tech] findLayer M4] getPitch]
    set y_grid [expr {$row_height * $pitch / [gcd $row_height $pitch]}]
  }
  set x_dbu [expr {int(floor([ord::microns_to_dbu $x] / double($site_width))) * $site_width}]
  set y_dbu [expr {int(floor([ord::microns_to_dbu $y] / double($y_grid))) * $y_grid}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}

# Keep standard cells out of a rectangle (um). A density above 0 leaves
# room for the buffers that the macro pins need.
proc keep_out {x1 y1 x2 y2 {density 0}} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  if {$density > 0} {
    $blockage setSoft
    $blockage setMaxDensity $density
  }
  return $blockage
}

# Outline of an instance in um: x1 y1 x2 y2
proc outline_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Core area in um: x1 y1 x2 y2
proc core_outline {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
               [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Put a hardened partition with its lower left corner near x, y (um) in the
# given orientation, and fix it there. Its pins stand on its own M4 and M5
# tracks, so the corner moves by less than a pitch, toward x_toward and
# y_toward (+1 or -1), until they land on the top's tracks. Off their
# tracks the router found no access point for them (DRT-0073).
proc place_fixed_block {inst x y orient x_toward y_toward} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set master [$inst getMaster]

  set x_grid   [$block findTrackGrid [$tech findLayer M5]]
  set y_grid   [$block findTrackGrid [$tech findLayer M4]]
  set x_offset [lindex [$x_grid getGridX] 0]
  set y_offset [lindex [$y_grid getGridY] 0]
  set x_pitch  [expr {[lindex [$x_grid getGridX] 1] - $x_offset}]
  set y_pitch  [expr {[lindex [$y_grid getGridY] 1] - $y_offset}]

  # residue of the corner that puts the pins on the tracks
  set x_residue 0
  set y_residue 0
  if {$orient in {MY R180}} {
    set x_residue [expr {(2 * $x_offset - [$master getWidth]) % $x_pitch}]
  }
  if {$orient in {MX R180}} {
    set y_residue [expr {(2 * $y_offset - [$master getHeight]) % $y_pitch}]
  }

  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  while {($x_dbu - $x_residue) % $x_pitch} {
    incr x_dbu $x_toward
  }
  while {($y_dbu - $y_residue) % $y_pitch} {
    incr y_dbu $y_toward
  }
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
}
