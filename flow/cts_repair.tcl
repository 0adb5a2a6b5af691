# SRAM clocks on the register tree, constraints with the tree's latencies, then timing repair

source [file join [file dirname [info script]] clock_roots.tcl]

# The register that drives a net, through repair buffers
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {![clock_buffer $inst]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# Each SRAM takes the leaf clock of the address register at its pins, so that macro and registers
# see one edge.
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry name clock_net
  set inst [$block findInst $name]
  set register [driving_register [[$inst findITerm {addr_in[0]}] getNet]]
  if {$register eq "NULL"} {
    set leaf [$block findNet $clock_net]
  } else {
    set leaf [[$register findITerm CLK] getNet]
  }
  [$inst findITerm clk] connect $leaf
  puts "clock tree: [$inst getName] on [$leaf getName]"
}

set ::clock_tree_built 1
read_sdc $::env(MIKKELI_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Setup at the slow corner and hold at the fast one, after repair
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns -max >> $report
report_tns -min >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
