# Probe of r92's final database under sign-off's parasitics: the registers that launch the
# failing setup paths, and how much earlier each could be clocked, from the setup slack at its
# data inputs (slow corner) and the hold slack of the paths it launches (fast corner); not part
# of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow /var/cache/l2c-build/signoff/l2c_walk.r92/parasitics/SS.spef
read_spef -corner fast /var/cache/l2c-build/signoff/l2c_walk.r92/parasitics/FF.spef
report_worst_slack -max
proc smax {pin} { set s [get_property [get_pins $pin] slack_max]; return [expr {$s eq "" || $s eq "INF" ? 1e6 : $s}] }
proc smin {pin} { set s [get_property [get_pins $pin] slack_min]; return [expr {$s eq "" || $s eq "INF" ? 1e6 : $s}] }
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 20 -slack_max 0]
puts "probe: [llength $paths] failing paths"
set worst [dict create]
set count [dict create]
set ends [dict create]
set pin_of [dict create]
foreach path $paths {
  set pin [get_property $path startpoint]
  set start [get_full_name $pin]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $start] || $slack < [dict get $worst $start]} { dict set worst $start $slack }
  dict incr count $start
  dict set ends $end 1
  dict set pin_of $start $pin
}
puts "probe: [dict size $worst] launch pins, [dict size $ends] endpoints"
proc ps {v} { return [expr {$v eq "" || $v eq "INF" ? 1e6 : $v}] }
set out [open $::env(REPORTS_DIR)/r96_launch.txt w]
puts $out "# launch_pin worst_failing_slack paths D_setup(SS) Q_hold(FF) clk_arrival(SS) room_earlier"
set room_ok 0
foreach start [dict keys $worst] {
  set pin [dict get $pin_of $start]
  if {[get_property $pin is_port]} { puts $out "$start [format %.1f [dict get $worst $start]] [dict get $count $start] port"; continue }
  set cell [get_cells -of_objects $pin]
  set dset 1e6; set qhold 1e6; set arr 0
  foreach p [get_pins -of_objects $cell] {
    set dir [get_property $p direction]
    set lp [get_property $p lib_pin_name]
    if {$lp eq "CLK"} { set arr [get_property $p arrival_max_rise]; continue }
    if {$dir eq "output"} { set qhold [expr {min($qhold, [ps [get_property $p slack_min]])}] } elseif {$dir eq "input"} { set dset [expr {min($dset, [ps [get_property $p slack_max]])}] }
  }
  set room [expr {min($dset, $qhold)}]
  set need [expr {-[dict get $worst $start]}]
  if {$room >= $need} { incr room_ok }
  puts $out [format "%s %.1f %d %.1f %.1f %.1f %.1f" $start [dict get $worst $start] [dict get $count $start] $dset $qhold $arr $room]
}
close $out
puts "probe: $room_ok launch pins with room for their worst path"
