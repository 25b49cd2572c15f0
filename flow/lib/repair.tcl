# ============================================================================
# repair.tcl : timing repair that reports its buffer limit and goes on
# ============================================================================

# Hold repair at the top needs more buffers than the default of 20% of the
# instances, and at that limit it stops the stage (RSZ-0060). The limit is
# raised to 40%, and a stop there is reported so that the run goes on to
# routing and sign-off with what is left.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[catch {::flow_repair_timing_helper {*}$args -max_buffer_percent 40} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "repair: stopped at the buffer limit: $message"
    }
  }
}
