# Floorplan and scan targets, held against the placed design and the flow's settings

source flow/settings.tcl
source flow/pin_order.tcl
source flow/macros.tcl
source flow/clock_roots.tcl
source flow/scan_trace.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

if {[info exists ::env(FAULTS)]} {
  source $::env(FAULTS)
}

set results {}
proc result {check ok text} {
  lappend ::results [list [expr {$ok ? "PASS" : "FAIL"}] $check $text]
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
result outline [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] \
  [format "die %.3f x %.3f um, %.4f:1 against %.1f:1 with the long edge south" $width $height $aspect $die_aspect]

# Utilization, standard cells and macros over the core. The target holds for the routed design, so
# the placed design must lie under it by no more than the clock tree and hold repair will add.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization \
  [expr {$utilization <= $utilization_target && $utilization >= $utilization_target - $utilization_growth}] \
  [format "%.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2) against %.0f%% routed, less at most %.0f points" \
    $utilization $cell_area $macro_area $core_area $utilization_target $utilization_growth]

# Pin sides and the south order
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {$name in $south_pins} {
    set side_ok [expr {[$box yMin] == [$die yMin]}]
  } elseif {$name in $west_pins} {
    set side_ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= [$core yMax]}]
  } else {
    set side_ok 0
  }
  if {!$side_ok || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced $name
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

set previous_x -1
set order_faults {}
foreach name $south_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend order_faults "$name missing"
    continue
  }
  set x [[$bterm getBBox] xMin]
  if {$x <= $previous_x} {
    lappend order_faults $name
  }
  set previous_x $x
}
result pin_order [expr {[llength $order_faults] == 0}] \
  "[llength $south_pins] south pins, [llength $order_faults] out of order [lrange $order_faults 0 4]"

# Macros: north band and tile row in their order, orientations that face pairs and put the clock
# pins towards the logic
set orient_names {R0 N MY FN R180 S MX FS}
set orient_faults {}
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach {group edge orients} [list $north_band north $north_orient $tile_row south $tile_orient] {
  set previous_x -1
  foreach wrapper $group index [lsort -integer [lsearch -all $group *]] {
    if {[catch {find_macro $block $wrapper} inst]} {
      lappend orient_faults "$wrapper missing"
      continue
    }
    set box [$inst getBBox]
    set orient [dict get $orient_names [$inst getOrient]]
    if {$edge eq "north"} {
      set expected [lindex $orients [expr {$index % 2}]]
      set in_place [expr {[um [expr {[$core yMax] - [$box yMax]}]] < $row_height}]
    } else {
      set expected [lindex $orients [expr {1 - $index % 2}]]
      set in_place [expr {[um [expr {[$box yMin] - [$core yMin]}]] < $row_height}]
    }
    if {$orient ne $expected} {
      lappend orient_faults "$wrapper $orient, not $expected"
    }
    if {!$in_place || [$box xMin] <= $previous_x} {
      lappend orient_faults "$wrapper out of place"
    }
    set previous_x [$box xMin]
  }
}
result macro_orientation [expr {[llength $orient_faults] == 0 && [llength $macros] == 14}] \
  "[llength $macros] macros, north band [join $north_orient /] with clock pins down, tile row [join $tile_orient /]; faults: [lrange $orient_faults 0 4]"

set legal_faults {}
set grid [[$block getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [llength [macro_pins_off_track $block $inst]] > 0} {
    lappend legal_faults [$inst getName]
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend legal_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legality [expr {[llength $legal_faults] == 0}] \
  "inside the core, fixed, pins on tracks, no overlap; faults: [lrange $legal_faults 0 4]"

# Keep-outs: no standard cell inside a macro halo
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
foreach cell $cells {
  set box [$cell getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend intruders "[$cell getName] at $name"
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# Supply pins on their nets
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $open_supply] == 0}] "[llength $open_supply] supply pins off the grid nets [lrange $open_supply 0 2]"

# Routing layers: the flow's signal layers, signal pins within them, and the supply grid up to M9
set config [open flow/config.mk]
set config_text [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER = (\S+)} $config_text -> flow_bottom
regexp -line {^export MAX_ROUTING_LAYER = (\S+)} $config_text -> flow_top
set tech [$block getTech]
lassign [split $signal_layers -] bottom_layer top_layer
set top_signal [[$tech findLayer $top_layer] getRoutingLevel]
set top_power [[$tech findLayer $top_supply_layer] getRoutingLevel]
set layer_faults {}
if {![info exists flow_top] || ![info exists flow_bottom] || "$flow_bottom-$flow_top" ne $signal_layers} {
  lappend layer_faults "flow routes on [expr {[info exists flow_bottom] ? $flow_bottom : {?}}]-[expr {[info exists flow_top] ? $flow_top : {?}}]"
}
set power_top 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set power_top [expr {max($power_top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal} {
        lappend layer_faults "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result routing_layers [expr {$top_signal <= 7 && $power_top == $top_power && [llength $layer_faults] == 0}] \
  "signal layers $signal_layers, supply grid up to M$power_top; faults: [lrange $layer_faults 0 4]"

# Scan chains, traced from each scan input
set scan_total 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set index [scan_index $block $lockup_master]
set lengths {}
set chain_faults {}
set missing_lockups 0
set extra_lockups 0
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set trace [scan_trace_chain $block $index $chain $lockup_master $scan_total]
  if {[dict get $trace fault] ne ""} {
    lappend chain_faults [dict get $trace fault]
  }
  lappend lengths [llength [dict get $trace cells]]
  incr lockup_count [llength [dict get $trace lockups]]
}

# Lockups: a latch on the launching cell's clock wherever consecutive cells differ in clock root
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set previous ""
  set pending ""
  while {$net ne "NULL"} {
    set stages [scan_next_stages $index $net]
    if {[llength $stages] != 1 || [lindex $stages 0 0] eq "port"} {
      break
    }
    set inst [[lindex $stages 0 1] getInst]
    if {[scan_lockup $inst $lockup_master]} {
      set pending $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$previous ne ""} {
      set previous_root [clock_root [[$previous findITerm CLK] getNet]]
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ne $previous_root && ($pending eq "" || [clock_root [[$pending findITerm CLK] getNet]] ne $previous_root)} {
        incr missing_lockups
      } elseif {$root eq $previous_root && $pending ne ""} {
        incr extra_lockups
      }
    }
    set pending ""
    set previous $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set stitched [tcl::mathop::+ {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
result scan_chains [expr {[llength $chain_faults] == 0 && $stitched == $scan_total && $spread <= $scan_length_tolerance && $scan_total > 0}] \
  [format "%d chains of %d to %d cells (spread %.2f%%), %d of %d scan cells stitched; faults: %s" \
    $scan_chain_count $shortest $longest [expr {100 * $spread}] $stitched $scan_total [lrange $chain_faults 0 2]]
result scan_lockups [expr {$missing_lockups == 0 && $extra_lockups == 0 && [llength $chain_faults] == 0}] \
  "$lockup_count lockup latches, $missing_lockups missing where the clock root changes, $extra_lockups where it does not"

# Report
set report [open $::env(REPORT) w]
set failed 0
foreach entry $results {
  lassign $entry state check text
  puts $report "$state $check: $text"
  puts "$state $check: $text"
  if {$state eq "FAIL"} {
    incr failed
  }
}
close $report
if {$failed > 0} {
  exit 1
}
