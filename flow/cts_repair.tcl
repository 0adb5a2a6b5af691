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

# Nets of the tree from a leaf up to the root, with the polarity of each against the leaf
proc tree_path {net} {
  set path {}
  set inverted 0
  while {$net ne "NULL"} {
    lappend path [list $net $inverted]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    if {[string match *INV* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# Worst hold (fast corner) and setup (slow corner) slack at the macro's pins
proc sram_slacks {name} {
  set hold 1e9
  set setup 1e9
  foreach pin [get_pins -quiet $name/*_in*] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  foreach pin [get_pins -quiet $name/rd_out*] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Puts a buffer on the pin of a net nearest a point
proc place_near_pin {buffer net x y} {
  set nearest 1e18
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set location [list $pin_x $pin_y]
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# The session still holds the functional SDC of placement, and reading another SDC adds to it, so its
# case analysis would keep scan_en and test_mode at their functional values
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins -hierarchical u_tap*scan_config?0?*/QN]

set ::clock_tree_built 1
read_sdc $::env(MIKKELI_SDC)
set_propagated_clock [all_clocks]

# Each SRAM gets a clock buffer of its own, because its clock pin loads 25 fF. The buffer's input
# starts on the leaf clock of the address register at the macro's pins and moves up the tree a level
# at a time until the macro's inputs meet hold at the fast corner. At each level the buffer stands at
# the pin of that net nearest the macro, so the tree above sees one more small load and keeps its
# timing, and the buffer drives the way to the macro. The macro needs 50 ps of hold, more than a
# register's clock-to-output, so at the registers' own edge every input would need about four delay
# cells. Clocking the macro a few levels early costs its write paths some of their ample setup and
# gives its read paths as much.
set sram_clock_cell BUFx8_ASAP7_75t_R
set sram_hold_aim 15.0
set sram_setup_floor 150.0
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
  set clock_pin [$inst findITerm clk]
  $clock_pin connect $leaf
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set buffer [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $name/clk] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set buffer_input [$buffer_inst findITerm A]

  set best ""
  foreach level [tree_path $leaf] {
    lassign $level net inverted
    if {$inverted} {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $net
    place_near_pin $buffer_inst $net $pin_x $pin_y
    estimate_parasitics -placement
    lassign [sram_slacks $name] hold setup
    puts [format "clock tree: %s from %s, hold %.1f setup %.1f" $name [$net getName] $hold $setup]
    if {$setup < $sram_setup_floor} {
      break
    }
    if {$best eq "" || $hold > [lindex $best 1]} {
      set best [list $net $hold $setup]
    }
    if {$hold >= $sram_hold_aim} {
      break
    }
  }
  if {$best eq ""} {
    set best [list $leaf $hold $setup]
  }
  lassign $best net hold setup
  $buffer_input disconnect
  $buffer_input connect $net
  place_near_pin $buffer_inst $net $pin_x $pin_y
  puts [format "clock tree: %s kept on %s, hold %.1f setup %.1f" $name [$net getName] $hold $setup]

  # Repair must not size or remove the buffer, which it would take for any other
  set_dont_touch $buffer
}

estimate_parasitics -placement
report_clock_skew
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
report_clock_skew >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report
