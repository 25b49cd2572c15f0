# ============================================================================
# placed_checks.tcl : macro legality and supply pins of a placement
# ============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Error: [$macro getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Error: [$macro getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Error: [$macro getName] overlaps [$other getName]"
      incr faults
    }
  }
}
puts "Macros checked: [llength $macros], faults: $faults"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open_pins
    }
  }
}
puts "Supply pins on no net: $open_pins"
incr faults $open_pins

# ----------------------------------------------------------------------------
# Placed DEF for the floorplan check
# ----------------------------------------------------------------------------
write_def $::env(DEF)

if {$faults > 0} {
  exit 1
}
