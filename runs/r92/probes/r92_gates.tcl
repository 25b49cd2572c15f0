# Probe of run r92: the gated subtrees behind the worst clock gates; not part of the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc arr {pin} { return [format %.1f [get_property [get_pins $pin] arrival_max_rise]] }
proc walk {net depth} {
  set sinks 0; set bufs 0; set maxd $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set m [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $m]} {
      incr bufs
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [walk [$out getNet] [expr {$depth+1}]] s b d
          incr sinks $s; incr bufs $b; if {$d > $maxd} {set maxd $d}
        }
      }
    } else { incr sinks }
  }
  return [list $sinks $bufs $maxd]
}
set block [ord::get_db_block]
set kinds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L" && ![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set gclk [[$inst findITerm GCLK] getNet]
  lassign [walk $gclk 0] sinks bufs depth
  # one gated flop's arrival
  set flop_arr n/a
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal]} { set x [$iterm getInst]; set flop_arr "[[$x getMaster] getName] [arr [$x getName]/[[$iterm getMTerm] getName]]"; break }
  }
  puts [format "gate %-60s %-20s clk %7s gclk %7s sinks %4d bufs %3d depth %d first %s" $name [[$inst getMaster] getName] [arr $name/CLK] [arr $name/GCLK] $sinks $bufs $depth $flop_arr]
}
