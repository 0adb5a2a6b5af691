# Hand-off views of the final layout: DEF, netlist and scan chain definition

source flow/platform.tcl
source flow/settings.tcl
source flow/scan_trace.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

write_def $::env(OUTPUT_DIR)/mikkeli_me.def
write_verilog $::env(OUTPUT_DIR)/mikkeli_me.v
set faults [write_scan_chains $block $::env(OUTPUT_DIR)/scan_chains.rpt $scan_chain_count $lockup_master]
if {[llength $faults] > 0} {
  error "scan chains broken in the final layout: [lrange $faults 0 3]"
}
