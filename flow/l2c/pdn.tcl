# ============================================================================
# pdn.tcl : top level power grid, M1 to M9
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
# M8 and M9 form the mesh under the bumps. M7 runs across the partitions and
# lands on their M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The solver draws each partition's current from the middle of its M6 pins,
# so a bank's 53.5 mA leave along one line across it. With M7 at 10.8 um and
# M8 at 25 um, r47 read 4.6% there, mostly in the M6 runs to the nearest M7
# straps and in M8 carrying the current sideways to the bump's M9 strap.
# M7 at 5.4 um and M8 at 6.25 um read 1.64% VDD and 1.79% VSS on the r47
# probe.

# M9 keeps its phase, since the bumps' feed points lie on its straps. With
# the rails 3.2 um apart, 12.5 um is the densest pitch that keeps both
# rails' straps under the bumps.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The stock via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing, so their cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {l2c_bank l2c_walk}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Journal macros
# ----------------------------------------------------------------------------
define_pdn_grid -name journal -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid journal -layers {M4 M5}
