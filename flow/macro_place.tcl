# Macro placement: a north band and a tile row in the south

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Each entry: wrapper, orientation, space before it. Pairs face each other across a pin channel
# and stand back to back otherwise.
lassign $north_orient pins_east pins_west
set band [list \
  u_tr0 $pins_east 0 u_tr1 $pins_west $pin_channel u_tr2 $pins_east 0 u_tr3 $pins_west $pin_channel \
  u_sp0 $pins_east group u_sp1 $pins_west $pin_channel u_sp2 $pins_east 0 u_sp3 $pins_west $pin_channel \
  u_besterr $pins_east group u_cand $pins_west $pin_channel]

# The two group gaps share what the band leaves of the core width
set band_width 0.0
foreach {wrapper orient space} $band {
  set band_width [expr {$band_width + [macro_width $block $wrapper]}]
  if {$space ne "group"} {
    set band_width [expr {$band_width + $space}]
  }
}
set group_gap [expr {floor(($core_urx - $core_llx - $band_width) / 2.0 / $site_width) * $site_width}]

# North band, top edges on the row just below the core's top
set x $core_llx
foreach {wrapper orient space} $band {
  set height [macro_height $block $wrapper]
  set x [expr {$x + ($space eq "group" ? $group_gap : $space)}]
  set y [expr {$core_lly + floor(($core_ury - $core_lly - $height) / $row_height) * $row_height}]
  place_wrapper_macro $block $wrapper $orient $x $y
  set x [expr {$x + [macro_width $block $wrapper]}]
}

# Tile row: two facing pairs, centred on the south edge
lassign $tile_orient pins_west pins_east
set row [list u_tile0a $pins_east 0 u_tile0b $pins_west $pin_channel \
  u_tile1a $pins_east 0 u_tile1b $pins_west $pin_channel]
set row_width 0.0
foreach {wrapper orient space} $row {
  set row_width [expr {$row_width + $space + [macro_width $block $wrapper]}]
}
set x [expr {$core_llx + round(($core_urx - $core_llx - $row_width) / 2.0 / $site_width) * $site_width}]
foreach {wrapper orient space} $row {
  set x [expr {$x + $space}]
  place_wrapper_macro $block $wrapper $orient $x $core_lly
  set x [expr {$x + [macro_width $block $wrapper]}]
}

# Pin channels stay free of logic in global placement, so that the macro pins keep their routes.
# Legalization and repair may still use them for the registers at the pins.
foreach {first second} {u_tr0 u_tr1 u_tr2 u_tr3 u_sp0 u_sp1 u_sp2 u_sp3 u_besterr u_cand
                        u_tile0a u_tile0b u_tile1a u_tile1b} {
  set left [[find_macro $block $first] getBBox]
  set right [[find_macro $block $second] getBBox]
  set bottom [expr {max([$left yMin], [$right yMin])}]
  set top [expr {min([$left yMax], [$right yMax])}]
  set blockage [odb::dbBlockage_create $block [$left xMax] $bottom [$right xMin] $top]
  $blockage setSoft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-22s %-16s %-4s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
