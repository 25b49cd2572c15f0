# Probe of run r85 (runs/README.rst section 2.62): the ECO's design repair on r81's routed
# database with sign-off's parasitics, its new nets taken from wire-load models (PROBE_MODE=spef)
# or from placement estimates made before the parasitics are read (PROBE_MODE=estimate);
# not part of the flow or CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(PROBE_MODE) eq "estimate"} {
  estimate_parasitics -placement
}
set spef /work/main/build/signoff/l2c_walk.base-routed/parasitics
read_spef -corner slow $spef/SS.spef
read_spef -corner fast $spef/FF.spef
puts [format "probe: before: setup %.1f ps, %d slew violators" [worst_slack -max] [sta::max_slew_violation_count]]
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
puts [format "probe: after repair: setup %.1f ps, %d slew violators" [worst_slack -max] [sta::max_slew_violation_count]]
set n 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "wire*" [$inst getName]] || [string match "split*" [$inst getName]] || [string match "rebuffer*" [$inst getName]]} { incr n }
}
puts "probe: $n wire, split and rebuffer instances"
