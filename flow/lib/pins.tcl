# ============================================================================
# pins.tcl : place port pins in ordered rows along an edge
# ============================================================================

# Pin length along the wire, in um, by layer
set ::pin_length {M3 0.144 M4 0.144 M5 0.144 M6 0.096 M7 0.096}

# Place the ports in the given order along one die edge. The first pin lands
# at offset (um from the edge's start, which is the lower or left end), and
# each next one step further (negative steps walk back). Layers are used in
# turn. Returns the offset after the last pin.
proc place_pin_row {ports edge offset step layers} {
  set die    [[ord::get_db_block] getDieArea]
  set left   [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right  [ord::dbu_to_microns [$die xMax]]
  set top    [ord::dbu_to_microns [$die yMax]]

  set turn 0
  foreach port $ports {
    set layer  [lindex $layers [expr {$turn % [llength $layers]}]]
    set length [dict get $::pin_length $layer]
    set width  [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

    switch $edge {
      west  { set location [list $left  [expr {$bottom + $offset}]]; set size [list $length $width] }
      east  { set location [list $right [expr {$bottom + $offset}]]; set size [list $length $width] }
      south { set location [list [expr {$left + $offset}] $bottom];  set size [list $width $length] }
      north { set location [list [expr {$left + $offset}] $top];     set size [list $width $length] }
    }

    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $step}]
    incr turn
  }
  return $offset
}

# Port names that match the patterns, bus bits in index order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}
