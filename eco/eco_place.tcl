# Placement of the ECO's cells in the free sites next to the logic that they join
#
# The patch leaves its new cells unplaced. Each goes to the mean place of the cells that it connects
# to, then the legalizer puts it in a free site with every other cell locked. Swapped cells keep their
# place. Each new flop then hangs on the nearest leaf buffer of the clock root that its RTL gives it.
# Settings (environment): INPUT_DB, PATCH_REPORT, OUTPUT_DB, REPORT

source [file join [file dirname [file normalize [info script]]] .. flow clock_roots.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# New and swapped cells, as the patch listed them
set new_cells {}
set swapped_cells {}
set channel [open $::env(PATCH_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^add (\S+) } $line -> name]} {
    lappend new_cells [$block findInst $name]
  } elseif {[regexp {^swap (\S+) } $line -> name]} {
    lappend swapped_cells [$block findInst $name]
  }
}
close $channel
if {[llength $new_cells] == 0 || "NULL" in $new_cells || "NULL" in $swapped_cells} {
  error "the patch report names no cells or cells that are missing"
}
foreach inst $new_cells {
  set is_new([$inst getName]) 1
}

# Fill and decaps give way; they are placed again after routing
remove_fillers

# Places of the cells that existed, to show afterwards that none moved
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    set start_place([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
}

# A swapped cell must fit where the old one stood
proc overlaps {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && \
    [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]}]
}
set misfits {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  foreach swapped $swapped_cells {
    if {$inst ne $swapped && [overlaps $inst $swapped]} {
      lappend misfits "[$swapped getName] overlaps [$inst getName]"
    }
  }
}
if {$misfits ne ""} {
  error "swapped cells do not fit in place:\n[join $misfits \n]"
}

# Mean place of what a cell connects to, over nets of fewer than 40 pins. Cells that connect only to
# other new cells take their places from the earlier passes.
proc centre_of {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] >= 40 || \
        [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$cell getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The height test stands beside the window centre registers of the picker: each bit's compare gates
# and the far inverter of the copy go to the place of that bit's register and keep it while the
# others settle, so the buffer chains from the copy spread out along the way
set anchored [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  set centre_reg [$block findInst "u_xform.u_peak_picker.window_centre\\\[1\\\]\\\[$bit\\\]\$_DFF_P_"]
  if {$centre_reg eq "NULL"} {
    error "no window centre register of bit $bit"
  }
  foreach name [list eco_ps_far_q$bit eco_lt$bit eco_eq$bit] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists is_new($name)]} {
      continue
    }
    $inst setLocation {*}[$centre_reg getLocation]
    $inst setPlacementStatus PLACED
    dict set anchored $name 1
  }
}

set core [$block getCoreArea]
proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# Cells that the patch anchors at a port's pin start there, inside the core. Neighbouring pins lie
# closer than a cell is wide, so their cells start staggered over six rows or columns inward, and
# the legalizer then finds each a site near its pin.
set channel [open $::env(PATCH_REPORT)]
set anchor_count 0
foreach line [split [read $channel] \n] {
  if {[regexp {^anchor (\S+) (-?\d+) (-?\d+)$} $line -> name x y]} {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set step [expr {$anchor_count % 6}]
    incr anchor_count
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    if {$y < [$core yMin]} {
      set y [expr {[$core yMin] + $step * [$master getHeight]}]
    } elseif {$x < [$core xMin]} {
      set x [expr {[$core xMin] + $step * [$master getWidth]}]
    }
    $inst setLocation [clamp $x [$core xMin] [expr {[$core xMax] - [$master getWidth]}]] \
      [clamp $y [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
    $inst setPlacementStatus PLACED
    dict set anchored $name 1
  }
}
close $channel
for {set pass 0} {$pass < 40} {incr pass} {
  set places {}
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set centre [centre_of $inst]
    if {$centre ne ""} {
      lappend places $inst $centre
    }
  }
  foreach {inst centre} $places {
    lassign $centre x y
    $inst setLocation [clamp $x [$core xMin] [expr {[$core xMax] - 2000}]] [clamp $y [$core yMin] [expr {[$core yMax] - 300}]]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "[$inst getName] connects to nothing placed"
  }
  set target([$inst getName]) [$inst getLocation]
}

# Every existing cell is locked while the new ones are legalized
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    set status([$inst getName]) [$inst getPlacementStatus]
    if {$status([$inst getName]) eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[info exists status([$inst getName])]} {
    $inst setPlacementStatus $status([$inst getName])
  }
}
check_placement -verbose

# No existing cell moved or changed, but for the swaps
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)]} {
    lassign $start_place($name) x y master
    lassign [$inst getLocation] now_x now_y
    if {$x != $now_x || $y != $now_y} {
      lappend moved $name
    }
  }
}
if {$moved ne ""} {
  error "existing cells moved: [join [lrange $moved 0 20]]"
}

# Clock: the nearest leaf buffer of the flop's own root. A leaf net is one that a clock buffer
# drives and that reaches register clock pins.
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    dict lappend leaves [clock_root $net] [list $net [$driver getInst]]
  }
}

set added_sinks [dict create]
set clock_lines {}
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set root [clock_root [$clock_pin getNet]]
  if {![dict exists $leaves $root]} {
    error "[$inst getName]: no leaf of root $root"
  }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net buffer
    # at most four new sinks on one leaf
    if {[dict exists $added_sinks [$net getName]] && [dict get $added_sinks [$net getName]] >= 4} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr added_sinks [$best getName]
  lappend clock_lines [format "clock %s %s %s %.1f um" [$inst getName] $root [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# Report
set displacements {}
foreach inst $new_cells {
  lassign $target([$inst getName]) tx ty
  lassign [$inst getLocation] x y
  lappend displacements [expr {(abs($x - $tx) + abs($y - $ty)) / 1000.0}]
}
set displacements [lsort -real $displacements]
set report [open $::env(REPORT) w]
puts $report "# ECO placement of mikkeli_me, written by eco/eco_place.tcl"
puts $report "new_cells [llength $new_cells]"
puts $report "swapped_in_place [llength $swapped_cells]"
puts $report "existing_moved 0"
puts $report [format "legalizer_displacement_um max %.2f median %.2f" [lindex $displacements end] \
  [lindex $displacements [expr {[llength $displacements] / 2}]]]
foreach line $clock_lines {
  puts $report $line
}
close $report

global_connect
write_db $::env(OUTPUT_DB)
