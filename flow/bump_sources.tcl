# Sign-off power sources from the bump grid: points on the M9 straps under each pad, as TOML

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]

# M9 strap centres of each supply net
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
}

# As many bumps as the die holds whole pads of, centred on it, VDD and VSS alternating as a
# checkerboard. Each bump feeds the straps of its own net under its pad, at points a quarter of the pad
# apart.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set half [expr {$bump_pad / 2.0}]
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $half} {
        continue
      }
      for {set step -2} {$step <= 2} {incr step} {
        set point_y [expr {$y + $step * $half / 2.0}]
        if {$point_y >= $strap_bottom && $point_y <= $strap_top} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}

set out [open $::env(OUTPUT) w]
puts $out "# Bumps on a $bump_pitch um grid ($columns x $rows, VDD at the south-west corner), from flow/bump_sources.tcl"
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \["
  foreach point $points($net_name) {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
