# ============================================================================
# grid_checks.tcl : power grid connection of a floorplan
# ============================================================================

# Standard cells are still unplaced here, so the check covers the straps,
# the rails, the taps and every macro's supply pins.
read_db $::env(DATABASE)

check_power_grid -net VDD
check_power_grid -net VSS
