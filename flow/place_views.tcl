# Placed design: scan chain definition, DEF, netlist and timing reports

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set faults [write_scan_chains $block $::env(RESULTS_DIR)/scan_chains.rpt $scan_chain_count $lockup_master]
if {[llength $faults] > 0} {
  error "scan chains broken after placement: [lrange $faults 0 3]"
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Setup at the slow corner after placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_wns >> $report
report_tns >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 60 -format end -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 >> $report
