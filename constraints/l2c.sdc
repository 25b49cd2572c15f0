# ============================================================================
# l2c.sdc : translator top level, functional and shift modes
# ============================================================================

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period     [expr {$mode eq "shift" ? 10000 : 1176}]
set register_period 10000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name clk_reg -period $register_period [get_ports clk_reg]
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

  # The chains' inputs are held low with their enable. No register reads
  # them while scan_en is 0, but the partitions' timing views carry their
  # scan_in arcs without that condition.
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival clk_reg]

# Chain 30 shifts on clk_reg, the others on clk.
set core_test_inputs      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_en test_mode}]
set core_test_outputs     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set register_test_inputs  [get_ports {scan_in[30]}]
set register_test_outputs [get_ports {scan_out[30]}]

set core_inputs      [get_ports -filter "direction == input"  {req_* ext_* axi_*}]
set core_outputs     [get_ports -filter "direction == output" {req_* ext_* axi_*}]
set register_inputs  [get_ports -filter "direction == input"  reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]

if {$mode eq "shift"} {
  set_input_delay  {*}$core_outside -max 5000 [concat $core_inputs $core_test_inputs [get_ports rst_n]]
  set_input_delay  {*}$core_outside -min 0    [concat $core_inputs $core_test_inputs [get_ports rst_n]]
  set_output_delay {*}$core_outside -max 5000 [concat $core_outputs $core_test_outputs]
  set_output_delay {*}$core_outside -min 0    [concat $core_outputs $core_test_outputs]

  set_input_delay  {*}$register_outside -max 5000 [concat $register_inputs $register_test_inputs [get_ports rst_reg_n]]
  set_input_delay  {*}$register_outside -min 0    [concat $register_inputs $register_test_inputs [get_ports rst_reg_n]]
  set_output_delay {*}$register_outside -max 5000 [concat $register_outputs $register_test_outputs]
  set_output_delay {*}$register_outside -min 0    [concat $register_outputs $register_test_outputs]
} else {
  # West edge, request link
  set_input_delay  {*}$core_outside -max 470 [get_ports -filter "direction == input"  req_*]
  set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input"  req_*]
  set_output_delay {*}$core_outside -max 470 [get_ports -filter "direction == output" req_*]
  set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" req_*]

  # East edge, extent link
  set_input_delay  {*}$core_outside -max 590 [get_ports -filter "direction == input"  ext_*]
  set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input"  ext_*]
  set_output_delay {*}$core_outside -max 590 [get_ports -filter "direction == output" ext_*]
  set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" ext_*]

  # South edge, AXI4 master
  set_input_delay  {*}$core_outside -max 640 [get_ports -filter "direction == input"  axi_*]
  set_input_delay  {*}$core_outside -min 0   [get_ports -filter "direction == input"  axi_*]
  set_output_delay {*}$core_outside -max 640 [get_ports -filter "direction == output" axi_*]
  set_output_delay {*}$core_outside -min 0   [get_ports -filter "direction == output" axi_*]

  # North edge, register port
  set_input_delay  {*}$register_outside -max 4000 $register_inputs
  set_input_delay  {*}$register_outside -min 0    $register_inputs
  set_output_delay {*}$register_outside -max 4000 $register_outputs
  set_output_delay {*}$register_outside -min 0    $register_outputs

  # Test ports
  set_input_delay  {*}$core_outside     -max 588  $core_test_inputs
  set_input_delay  {*}$core_outside     -min 0    $core_test_inputs
  set_output_delay {*}$core_outside     -max 588  $core_test_outputs
  set_output_delay {*}$core_outside     -min 0    $core_test_outputs
  set_input_delay  {*}$register_outside -max 5000 $register_test_inputs
  set_input_delay  {*}$register_outside -min 0    $register_test_inputs
  set_output_delay {*}$register_outside -max 5000 $register_test_outputs
  set_output_delay {*}$register_outside -min 0    $register_test_outputs

  # The resets are asserted asynchronously and released through two-flop
  # synchronizers, so they get a bound in place of a budget, and in the
  # func mode no hold or removal check.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
  if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n rst_reg_n}]
  } else {
    # The shift mode times the resets as inputs that change at the mean
    # arrival (min 0), and reads removal at the synchronizers' first stage
    # and hold at the scan flops' reset muxes (r56: -113.1 ps and -33.5 ps
    # at SS). The flow holds them to the same early budget, so that its
    # hold repair sees those paths. Their setup stays under the bound,
    # which replaces the clocked check that the late budget of 0 gives.
    set_input_delay {*}$core_outside     -max 0 [get_ports rst_n]
    set_input_delay {*}$core_outside     -min 0 [get_ports rst_n]
    set_input_delay {*}$register_outside -max 0 [get_ports rst_reg_n]
    set_input_delay {*}$register_outside -min 0 [get_ports rst_reg_n]
  }

  # The flow alone times the test controls and the chains' inputs. They
  # change only in shift, which sign-off times at its own period, and the
  # func mode holds them at 0, so the flow bounds them by the shift budget.
  # Every path from a scan input ends on a scan flop's SI pin or on a
  # partition's scan input, whose view carries its SI arcs with the enable
  # free. With the input delay of 588 ps inside the bound, the flow is
  # stricter than the shift mode. Held to the core period, the scan
  # enable's 10,000 loads kept setup repair after the tree at -564 ps
  # through 1,200 of its iterations, and scan_in[9] into u_bank2 read
  # -136.9 ps at global routing (run r35).
  if {$mode eq "flow"} {
    set_max_delay 5000 -from $core_test_inputs
  }
}

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The register port reaches the core through a four-phase handshake, and
# these are the only paths between the clocks:
#   clk_reg to clk  the request level into its synchronizer, and the held
#                   command, captured once the request is seen
#   clk to clk_reg  the acknowledge and interrupt levels into their
#                   synchronizers, and the read result, captured once the
#                   acknowledge is seen
# Each is bounded to one core period, because its receiver waits at least
# two cycles of its own clock, and has no hold check, because the receiver
# samples only after a synchronizer has seen a level change. The bound is
# set between the clocks, so that it holds on the flops that scan
# replaces during the flow.
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay  $core_period -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_reg]
set_false_path -hold                               -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold                               -from [get_clocks clk]     -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The journal macros have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
