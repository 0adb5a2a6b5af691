# Utilization of the routed design against its target, and the outline that would meet it

source flow/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Areas. Fill and decap cells (CORE_SPACER) only take up what the rows leave free, so they are not
# counted. Taps are, as in the floorplan check.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
set spacer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {
      incr spacer_count
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]

# The target is a whole percent, so it is met where the measured value rounds to it
set low [expr {$utilization_target - 0.5}]
set high [expr {$utilization_target + 0.5}]
set ok [expr {$cell_count > 0 && $utilization >= $low && $utilization < $high}]

# Core at the target and the die aspect, with the margin that the present die keeps round its core
set target_core [expr {$used / ($utilization_target / 100.0)}]
set target_width [expr {sqrt($target_core * $die_aspect)}]
set target_height [expr {sqrt($target_core / $die_aspect)}]
set margin_x [expr {[um [$die dx]] - $core_width}]
set margin_y [expr {[um [$die dy]] - $core_height}]

set lines {}
lappend lines [format "die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um = %.0f um2" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] $core_width $core_height $core_area]
lappend lines [format "cells %.1f um2 (%d instances), taps %.1f um2, macros %.1f um2; %d fill and decap cells left out" \
  $cell_area $cell_count $tap_area $macro_area $spacer_count]
lappend lines [format "core for %.0f%% at %.1f:1: %.3f x %.3f um (die %.3f x %.3f um)" \
  $utilization_target $die_aspect $target_width $target_height \
  [expr {$target_width + $margin_x}] [expr {$target_height + $margin_y}]]
lappend lines [format "%s routed_utilization: %.2f%% routed against %.0f%% (%.1f to under %.1f)" \
  [expr {$ok ? "PASS" : "FAIL"}] $utilization $utilization_target $low $high]

set report [open $::env(REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {!$ok} {
  exit 1
}
