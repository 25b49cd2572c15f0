# Probe of run r87 (runs/README.rst section 2.63): how far the ECO round's placement moved the cells
# that its repair resized, base routed database against the round's routed one; not part of the flow or CI
# Run as: PROBE_BEFORE=.../base/5_route.odb PROBE_AFTER=.../r87_eco/5_route_round1.odb openroad -no_init -exit displace_probe.tcl
set a [odb::dbDatabase_create]; odb::read_db $a $::env(PROBE_BEFORE)
set b [odb::dbDatabase_create]; odb::read_db $b $::env(PROBE_AFTER)
set ba [[$a getChip] getBlock]; set bb [[$b getChip] getBlock]
set d {}; set resized 0; set added 0
foreach inst [$bb getInsts] {
  set old [$ba findInst [$inst getName]]
  if {$old eq "NULL"} { incr added; continue }
  if {[[$old getMaster] getName] eq [[$inst getMaster] getName]} { continue }
  incr resized
  lassign [$old getLocation] x0 y0; lassign [$inst getLocation] x1 y1
  lappend d [expr {(abs($x1-$x0) + abs($y1-$y0)) / 1000.0}]
}
set d [lsort -real $d]; set n [llength $d]
set far 0; foreach v $d { if {$v > 2.0} { incr far } }
puts [format "displace: %d resized, %d added; resized cells moved: median %.2f um, 90th %.2f um, max %.2f um, %d beyond 2 um" \
  $resized $added [lindex $d [expr {$n/2}]] [lindex $d [expr {int($n*0.9)}]] [lindex $d end] $far]
