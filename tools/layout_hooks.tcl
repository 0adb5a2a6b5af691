# Router settings sourced when each stage of the flow loads the design

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold repair stops at the margin. Without -hold_missed_only the router also pads ends that already
# meet HOLD_SLACK_MARGIN, which at global route tripled the hold buffers and fixed no check.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
