# Port paths of each interface and the register port's cone, for the figures before and after the
# boundary cells
# Settings (environment): those of eco_load.tcl, INPUT_DB, PARASITICS (placement, or a SPEF file read
# at both corners), INTERFACES (streams, register, scan, tap), REPORT, TITLE; OUTPUT_LOADS (fF) times
# the register outputs again at each load, at placement only

source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# The mode constraints take the port budgets from the built clock tree
set ::clock_tree_built 1
eco_load $::env(INPUT_DB)
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(PARASITICS)
  read_spef -corner fast $::env(PARASITICS)
}

set interface_inputs [dict create \
  streams {tile_valid tile_data* tile_tag* vec_ready} \
  register {reg_req reg_write reg_addr* reg_wdata*} \
  scan {scan_en scan_in*} \
  tap {tms tdi trst_n}]
set interface_outputs [dict create \
  streams {tile_ready vec_valid vec_data*} \
  register {reg_ack reg_rdata*} \
  scan {scan_out*} \
  tap {tdo}]

proc worst_line {channel label kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $channel [format "%-34s %-5s %-4s %8s" $label $kind $corner "no path"]
    return
  }
  set path [lindex $paths 0]
  puts $channel [format "%-34s %-5s %-4s %8.1f ps  %s -> %s" $label $kind $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open $::env(REPORT) w]
puts $channel "# $::env(TITLE)"
foreach interface $::env(INTERFACES) {
  set inputs [get_ports [dict get $interface_inputs $interface]]
  set outputs [get_ports [dict get $interface_outputs $interface]]
  worst_line $channel "${interface}_input_to_register" max slow -from $inputs
  worst_line $channel "${interface}_input_to_register" min fast -from $inputs
  worst_line $channel "${interface}_register_to_output" max slow -to $outputs
  worst_line $channel "${interface}_register_to_output" min fast -to $outputs
}

if {"register" in $::env(INTERFACES)} {
  worst_line $channel reg_addr_to_reg_rdata max slow -from [get_ports reg_addr*] -to [get_pins u_regs.reg_rdata*/D]
  worst_line $channel reg_addr_to_floor max slow -from [get_ports reg_addr*] -to [get_pins u_regs.floor*/D]
  if {$::env(PARASITICS) eq "placement" && [info exists ::env(OUTPUT_LOADS)]} {
    foreach load $::env(OUTPUT_LOADS) {
      set_load $load [get_ports {reg_ack reg_rdata*}]
      worst_line $channel "register_output_at_${load}fF" max slow -to [get_ports {reg_ack reg_rdata*}]
      worst_line $channel "register_output_at_${load}fF" min fast -to [get_ports {reg_ack reg_rdata*}]
    }
  }
}
close $channel
