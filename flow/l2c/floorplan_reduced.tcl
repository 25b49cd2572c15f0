# ============================================================================
# floorplan_reduced.tcl : reduced top with the base revision's pins
# ============================================================================

# Partitions, journal macros and keep-outs follow the base floorplan on the
# lower die. Its pin rows are then replaced by the base's own pins.
source $::env(DESIGN_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DATABASE)
set base_block [[$base_db getChip] getBlock]
set base_die   [$base_block getDieArea]
set block      [ord::get_db_block]
set die        [$block getDieArea]

set signal_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_terms $bterm
  }
}
foreach bterm $signal_terms {
  if {[$base_block findBTerm [$bterm getName]] eq "NULL"} {
    error "port [$bterm getName] is not in $::env(BASE_DATABASE)"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West, east and south pins take the base's shapes and layers exactly. North
# pins keep their x, layer and order on the lowered edge. A band derived
# again from the shorter partitions would move the spine pins by the track
# snap of the partitions' corners, and place_pin moved each M5 pin one track
# east of the base's centre that it was given, so the shapes are copied as
# they are.
set tech [ord::get_db_tech]
set drop [expr {[$base_die yMax] - [$die yMax]}]

foreach bterm $signal_terms {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set base_term [$base_block findBTerm [$bterm getName]]
  foreach base_pin [$base_term getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      set shift [expr {[$box yMax] == [$base_die yMax] ? $drop : 0}]
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
    }
    $bpin setPlacementStatus [$base_pin getPlacementStatus]
  }
}
puts "pins copied from $::env(BASE_DATABASE): [llength $signal_terms]"
