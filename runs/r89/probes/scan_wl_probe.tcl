# Probe of run r89 (runs/README.rst section 2.63): half-perimeter length of the nets that reach a
# scan flop's SI pin, against all signal nets, in a placed database; not part of the flow or CI
read_db $::env(PROBE_DB)
# Run as: PROBE_DB=build/results/asap7/l2c_walk/VARIANT/5_1_grt.odb openroad -no_init -exit scan_wl_probe.tcl
set block [ord::get_db_block]
set scan 0.0; set all 0.0; set nscan 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
  set xs {}; set ys {}
  set is_scan 0
  foreach it [$net getITerms] {
    lassign [$it getAvgXY] ok x y
    if {!$ok} { set inst [$it getInst]; lassign [$inst getLocation] x y }
    lappend xs $x; lappend ys $y
    if {[[$it getMTerm] getName] eq "SI"} { set is_scan 1 }
  }
  if {[llength $xs] < 2} { continue }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set hp [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set all [expr {$all + $hp}]
  if {$is_scan} { set scan [expr {$scan + $hp}]; incr nscan }
}
puts [format "scanwl: %s: %d nets to SI pins, %.0f um of %.0f um half-perimeter" $::env(PROBE_DB) $nscan $scan $all]
