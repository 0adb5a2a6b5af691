# Abstract of the routed block for the chip: signal pins as laid out, VDD and VSS on the M8 and M9
# straps, and every metal layer obstructed outside the pins

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output $::env(OUTPUT)

# OpenROAD's abstract gives the outline and every pin of the DEF. Its supply pins are the M9
# straps alone, and its obstructions cover the pins, so both are redone below.
set raw_lef $output.raw
write_abstract_lef -bloat_occupied_layers $raw_lef

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# M8 straps of each supply
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] eq "STRIPE" && [[$wire getTechLayer] getName] eq "M8"} {
        lappend straps($net) [rect $wire]
      }
    }
  }
  if {[llength $straps($net)] == 0} {
    error "no M8 straps on $net"
  }
}

# Pin shapes by layer, the M8 straps among them
set die [rect [$block getDieArea]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pin_shapes([[$box getTechLayer] getName]) [rect $box]
    }
  }
}
foreach net {VDD VSS} {
  lappend pin_shapes(M8) {*}$straps($net)
}

# Die minus the cut-outs, as rectangles in vertical slabs. Neighbouring slabs with the same free
# intervals are merged.
proc free_rects {die cutouts} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1]
  foreach cut $cutouts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set open_x0 ""
  set open_intervals ""
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set x0 [lindex $edges $i]
    set x1 [lindex $edges [expr {$i + 1}]]
    set blocked {}
    foreach cut $cutouts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx0 < $x1 && $cx1 > $x0} {
        lappend blocked [list $cy0 $cy1]
      }
    }
    set intervals {}
    set y $die_y0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend intervals [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $die_y1} {
      lappend intervals [list $y $die_y1]
    }

    if {$intervals ne $open_intervals} {
      foreach span $open_intervals {
        lappend rects [list $open_x0 [lindex $span 0] $x0 [lindex $span 1]]
      }
      set open_x0 $x0
      set open_intervals $intervals
    }
  }
  foreach span $open_intervals {
    lappend rects [list $open_x0 [lindex $span 0] $die_x1 [lindex $span 1]]
  }
  return $rects
}

# Obstructions on M1 to M9. Each pin is cut out with the layer's spacing around it, which other
# metal of the block keeps anyway, so that the chip's router can reach it. A pin on the die edge keeps
# the obstruction on its side facing the core, where its own wire and vias leave it and would otherwise
# lie outside both the pin and the obstruction.
lassign $die die_x0 die_y0 die_x1 die_y1
set obstruction_lines {}
lappend obstruction_lines "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![regexp {^M[1-9]$} $name]} {
    continue
  }
  set spacing [$layer getSpacing]
  set cutouts {}
  if {[info exists pin_shapes($name)]} {
    foreach shape $pin_shapes($name) {
      lassign $shape x0 y0 x1 y1
      lappend cutouts [list [expr {$x1 == $die_x1 ? $x0 : max($x0 - $spacing, $die_x0)}] \
        [expr {$y1 == $die_y1 ? $y0 : max($y0 - $spacing, $die_y0)}] \
        [expr {$x0 == $die_x0 ? $x1 : min($x1 + $spacing, $die_x1)}] \
        [expr {$y0 == $die_y0 ? $y1 : min($y1 + $spacing, $die_y1)}]]
    }
  }
  lappend obstruction_lines "    LAYER $name ;"
  foreach r [free_rects $die $cutouts] {
    lappend obstruction_lines "      RECT  [um [lindex $r 0]] [um [lindex $r 1]] [um [lindex $r 2]] [um [lindex $r 3]] ;"
  }
}
lappend obstruction_lines "  END"

# The abstract with an M8 port added to each supply pin and the obstructions replaced
set channel [open $raw_lef]
set raw_lines [split [read $channel] \n]
close $channel
set lines {}
set in_obstruction 0
set replaced 0
foreach line $raw_lines {
  if {$in_obstruction} {
    if {$line eq "  END"} {
      set in_obstruction 0
    }
    continue
  }
  if {$line eq "  OBS"} {
    lappend lines {*}$obstruction_lines
    set in_obstruction 1
    incr replaced
    continue
  }
  if {[regexp {^  END (VDD|VSS)$} $line -> net]} {
    lappend lines "    PORT" "      LAYER M8 ;"
    foreach r $straps($net) {
      lappend lines "        RECT  [um [lindex $r 0]] [um [lindex $r 1]] [um [lindex $r 2]] [um [lindex $r 3]] ;"
    }
    lappend lines "    END"
    incr replaced
  }
  lappend lines $line
}
if {$replaced != 3} {
  error "the abstract written by OpenROAD has not one OBS and both supply pins ($replaced found)"
}

set channel [open $output w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $raw_lef

# Pins of the abstract against the block
set pin_count [regexp -all -line {^  PIN } [join $lines \n]]
set bterm_count [llength [$block getBTerms]]
if {$pin_count != $bterm_count} {
  error "the abstract has $pin_count pins, the block $bterm_count"
}
puts "abstract: $pin_count pins, die [um [lindex $die 2]] x [um [lindex $die 3]] um, written to $output"
