# Pin cells: one buffer at each signal port, placed and fixed next to its pin

# Free places are taken among the fixed cells only (taps, macros, other pin cells), since the
# placer legalizes everything else around them afterwards.
proc pin_cell_rows {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] \
      [$row getOrient] [lindex [$row getOrigin] 0]]
  }
  return $rows
}

proc pin_cell_blocked {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Occupied spans of each row, indexed by the row's bottom edge
proc pin_cell_index {rows boxes} {
  set index [dict create]
  foreach row $rows {
    dict set index [lindex $row 1] {}
  }
  set bottoms [lsort -integer [dict keys $index]]
  set height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach bottom $bottoms {
      if {$bottom < $y1 && $bottom + $height > $y0} {
        dict lappend index $bottom [list $x0 $x1]
      }
    }
  }
  return $index
}

# The free place nearest to a point, as {x y orient distance}, with a gap of one site each side
proc pin_cell_slot {rows occupied x y width reach} {
  set best ""
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 site orient origin
    set cy [expr {($ry0 + $ry1) / 2}]
    if {abs($cy - $y) > $reach} {
      continue
    }
    set spans [lsort -integer -index 0 [dict get $occupied $ry0]]
    set start $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
      lassign $span s0 s1
      set low [expr {$start + ($start == $rx0 ? 0 : $site)}]
      set high [expr {$s0 - $width - ($s0 == $rx1 ? 0 : $site)}]
      if {$high >= $low} {
        set target [expr {$x - $width / 2}]
        set px [expr {min(max($target, $low), $high)}]
        set px [expr {$origin + int(round(double($px - $origin) / $site)) * $site}]
        if {$px < $low} {
          incr px $site
        }
        if {$px > $high} {
          incr px -$site
        }
        if {$px >= $low && $px <= $high} {
          set distance [expr {abs($px + $width / 2 - $x) + abs($cy - $y)}]
          if {$best eq "" || $distance < [lindex $best 3]} {
            set best [list $px $ry0 $orient $distance]
          }
        }
      }
      set start [expr {max($start, $s1)}]
    }
  }
  return $best
}

proc pin_cell_name {port} {
  return "pin_[string map {[ _ ] {}} $port]"
}

proc pin_cell_centre {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    error "[$bterm getName] has [llength $pins] pins"
  }
  set box [[lindex $pins 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a new cell at the free place nearest its port's pin, fixed, and keeps the cell and the net
# between it and the pin from every later repair
proc pin_cell_place {block occupied_name rows inst bterm reach} {
  upvar $occupied_name occupied
  lassign [pin_cell_centre $bterm] x y
  set width [[$inst getMaster] getWidth]
  set slot [pin_cell_slot $rows $occupied $x $y $width [ord::microns_to_dbu $reach]]
  if {$slot eq ""} {
    error "no free place within $reach um of [$bterm getName]"
  }
  lassign $slot px py orient distance
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  dict lappend occupied $py [list $px [expr {$px + $width}]]
  return [ord::dbu_to_microns $distance]
}

# An input's pin cell takes the port net alone and drives all its old loads
proc pin_cell_input {block bterm master} {
  set net [$bterm getNet]
  set name [pin_cell_name [$bterm getName]]
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_y]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $inner
  return $inst
}

# An output's pin cell alone drives the port net; the old driver and loads move to a net of their own
proc pin_cell_output {block bterm master} {
  set net [$bterm getNet]
  set name [pin_cell_name [$bterm getName]]
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_a]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} {
      error "[$bterm getName] shares its net with [$other getName]"
    }
  }
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  return $inst
}
