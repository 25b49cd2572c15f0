# ============================================================================
# l2c_walk.sdc : walk engine partition, functional and shift modes
# ============================================================================

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period [expr {$mode eq "shift" ? 10000 : 1176}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold the test controls at their mode's value so that each mode times
# only its own paths (scan shift through the chains, or the function). The
# flow reads this file without a mode and leaves the scan enable free, so
# that repair buffers it and sees the shift paths' hold as well.
#
# In the flow, test_mode is held at 0 as in the func mode. It selects only
# the resets: with it free, rst_n reaches every register through the
# test-mode reset select at the core period. The func mode has no such
# path, since it holds test_mode at 0, and the shift mode times it at its own
# period of 10 ns with 5 ns of input budget. Left free, the setup repair
# after the tree stayed at -240 ps on 5,262 such endpoints (run r38).
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The partition's timing views are written without a driver, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports -filter "direction == input"  {rst_n miss_* fill_* wr_* cfg_* axi_*}]
set data_outputs [get_ports -filter "direction == output" {miss_* fill_* wr_* wdone_* axi_*}]
set test_inputs  [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max 5000 [concat $data_inputs $test_inputs]
  set_input_delay  {*}$outside -min 0    [concat $data_inputs $test_inputs]
  set_output_delay {*}$outside -max 5000 [concat $data_outputs $test_outputs]
  set_output_delay {*}$outside -min 0    [concat $data_outputs $test_outputs]
} else {
  # Every port is registered on both sides. The top keeps 700 ps for its own
  # flop and the run to the walk, or for the 640 ps AXI budget and its pins.
  set_input_delay  {*}$outside -max 700 $data_inputs
  set_input_delay  {*}$outside -min 0   $data_inputs
  set_output_delay {*}$outside -max 700 $data_outputs
  set_output_delay {*}$outside -min 0   $data_outputs

  # The top's AXI ports reach these pins over wires with no buffer of the
  # top's own, and the top times them against its own flops, which it
  # aims at the middle of the walk's tree range rather than at the walk's
  # mean arrival. That put them 10.9 ps short of hold at FF in run r56,
  # where the walk alone met hold by 3.6 ps, so the walk holds them 25 ps
  # ahead of its mean.
  set_input_delay  {*}$outside -min -25 [get_ports -filter "direction == input" axi_*]

  set_input_delay  {*}$outside -max 588 $test_inputs
  set_input_delay  {*}$outside -min 0   $test_inputs
  set_output_delay {*}$outside -max 588 $test_outputs
  set_output_delay {*}$outside -min 0   $test_outputs
}

# The flow alone times the scan enable. It changes only in shift, which
# sign-off times at its own period, and the func mode holds it at 0, so the
# flow bounds it by the shift budget, as the top's flow does.
if {$mode eq "flow"} {
  set_max_delay 5000 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
