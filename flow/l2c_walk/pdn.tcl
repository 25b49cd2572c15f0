# ============================================================================
# pdn.tcl : walk engine power grid, M1 to M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The top lands its M7 straps on the M6 straps, so M6 carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# The M5 straps stand at half the bank's pitch. The walk's cells are packed
# nearly twice as densely as the bank's, and its drop is set by the rails
# between the M2 to M5 via stacks and by the current through each stack.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The M5 straps of the core grid cross the macros' M4 supply pins, and
# these grids drop the vias where they meet. They keep no halo, as in the
# bank: a 1 um halo cuts the straps short at each macro edge, and the walk's
# highest static drop (1.35% in run r20) stood at the east edge of its
# waiter SRAMs.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}

# The solver draws each waiter SRAM's current from the middle of its thin M4
# pins, and with the core's straps r47 read 0.76% there, most of it in the
# pins, the two-cut vias onto M5 and the M5 legs up to the one M6 strap
# of each rail. Straps of 0.216 um at half the core pitch over these macros
# alone read 0.28% VDD and 0.37% VSS on the r47 probe.
define_pdn_grid -name waiters -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0 0 0 0}
add_pdn_stripe  -grid waiters -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid waiters -layers {M4 M5}
add_pdn_connect -grid waiters -layers {M5 M6}
