# Skew and insertion delay of the core clock tree on the routed design, at the slow corner

# Bounds
# The hold budget of the design review (DR-9) counts on 30 to 60 ps of skew across the tree.
set skew_bound 60.0
# The chip times the stream and register ports against clk with 28 ps of setup uncertainty (the
# specification's targets). The 5% on-chip variation that sign-off puts on this block's uncommon
# clock path must fit in it, which holds the insertion delay to 28 / 0.05 = 560 ps.
set insertion_bound 560.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

# Parasitics: a SPEF, extraction from the routed wires, or an estimate from placement for trials
# before routing, which the report marks
set parasitics $::env(PARASITICS)
switch -glob -- $parasitics {
  extract {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  }
  estimate {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "PARASITICS must be extract, estimate or a SPEF file, not '$parasitics'"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Rising-edge latency at every SRAM clock pin and at every register of clk. Clock gates are part of
# the tree, not its leaves.
set macros {}
foreach pin [get_pins -hierarchical *u_macro/clk] {
  lappend macros [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set macro_pins [lmap entry $macros {lindex $entry 0}]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {$name ni $macro_pins && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers [list $name [get_property $pin arrival_max_rise]]
  }
}
if {[llength $registers] == 0 || [llength $macros] != 14} {
  error "[llength $registers] register clock pins and [llength $macros] SRAM clock pins found"
}

set registers [lsort -real -index 1 $registers]
lassign [lindex $registers 0] first_pin first
lassign [lindex $registers end] last_pin last
set sum 0.0
foreach entry $registers {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $registers]}]
set skew [expr {$last - $first}]
set macros [lsort -real -index 1 $macros]

set lines {}
lappend lines "clk at the slow corner, parasitics: $parasitics"
lappend lines [format "%d register clock pins: latency %.1f to %.1f ps, mean %.1f ps" \
  [llength $registers] $first $last $mean]
lappend lines "earliest $first_pin, latest $last_pin"
lappend lines [format "14 SRAM clock pins: latency %.1f to %.1f ps, %.1f to %.1f ps from the register mean" \
  [lindex $macros 0 1] [lindex $macros end 1] \
  [expr {[lindex $macros 0 1] - $mean}] [expr {[lindex $macros end 1] - $mean}]]
lappend lines [format "%s clock_skew: %.1f ps across the registers, at most %.0f ps" \
  [expr {$skew <= $skew_bound ? "PASS" : "FAIL"}] $skew $skew_bound]
lappend lines [format "%s clock_insertion: %.1f ps at the latest register, at most %.0f ps" \
  [expr {$last <= $insertion_bound ? "PASS" : "FAIL"}] $last $insertion_bound]

set report [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength [lsearch -all $lines FAIL*]] > 0} {
  exit 1
}
