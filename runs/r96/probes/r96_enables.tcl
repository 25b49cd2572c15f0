# Probe of r92's final database under sign-off's parasitics: for each clock gate whose enable
# misses setup at the slow corner, the enable's setup and hold slack, its slew, the last net's
# delay and the distance from the enable's driver; not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow /var/cache/l2c-build/signoff/l2c_walk.r92/parasitics/SS.spef
read_spef -corner fast /var/cache/l2c-build/signoff/l2c_walk.r92/parasitics/FF.spef
report_worst_slack -max
report_worst_slack -min
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/r96_enables.txt w]
puts $out "# gate setup(ps,SS) hold(ps,FF) ena_slew(ps,SS) last_net(ps,SS) distance(um) driver"
set n 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set pin [get_pins $name/ENA]
  set s [get_property $pin slack_max]
  if {$s eq "" || $s eq "INF" || $s >= 0} continue
  set h [get_property $pin slack_min]
  set net [[$inst findITerm ENA] getNet]
  set drv ""
  set dist 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} {
      set d [$it getInst]
      set drv "[$d getName]/[[$it getMTerm] getName]"
      lassign [$it getAvgXY] ok dx dy
      lassign [[$inst findITerm ENA] getAvgXY] ok ex ey
      set dist [expr {(abs($dx-$ex)+abs($dy-$ey))/double($dbu)}]
    }
  }
  set arr_ena [get_property $pin arrival_max_fall]
  set arr_drv [get_property [get_pins $drv] arrival_max_fall]
  set slew [get_property $pin slew_max]
  puts $out [format "%s %.1f %.1f %.1f %.1f %.1f %s" $name $s $h $slew [expr {$arr_ena - $arr_drv}] $dist $drv]
  incr n
}
close $out
puts "probe: $n failing gate enables"
