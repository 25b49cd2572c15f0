# ============================================================================
# l2c_bank.sdc : cache bank partition, functional and shift modes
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
# flow reads this file without a mode and leaves them free, so that repair
# buffers the scan enable and sees the shift paths' hold as well.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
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

set data_inputs  [get_ports -filter "direction == input"  {rst_n acc_* rsp_* miss_* fill_* wt_*}]
set data_outputs [get_ports -filter "direction == output" {acc_* rsp_* miss_* fill_* wt_*}]
set test_inputs  [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set_input_delay  {*}$outside -max 5000 [concat $data_inputs $test_inputs]
  set_input_delay  {*}$outside -min 0    [concat $data_inputs $test_inputs]
  set_output_delay {*}$outside -max 5000 [concat $data_outputs $test_outputs]
  set_output_delay {*}$outside -min 0    [concat $data_outputs $test_outputs]
} else {
  # Every port is registered on both sides, so the top keeps 700 ps for its
  # own flop and the run to the bank corner, and the bank has the rest.
  set_input_delay  {*}$outside -max 700 $data_inputs
  set_input_delay  {*}$outside -min 0   $data_inputs
  set_output_delay {*}$outside -max 700 $data_outputs
  set_output_delay {*}$outside -min 0   $data_outputs

  set_input_delay  {*}$outside -max 588 $test_inputs
  set_input_delay  {*}$outside -min 0   $test_inputs
  set_output_delay {*}$outside -max 588 $test_outputs
  set_output_delay {*}$outside -min 0   $test_outputs
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
