# Pins: streams on the south edge either side of the tile row, control and test on the west

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_llx [ord::dbu_to_microns [$die xMin]]
set die_lly [ord::dbu_to_microns [$die yMin]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]

set tech [$block getTech]
proc layer_pitch {tech layer_name} {
  return [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]
}

# Stream pins stay clear of the tile row, tile_* to its west and vec_* to its east
set tile_west [ord::dbu_to_microns [[[find_macro $block u_tile0a] getBBox] xMin]]
set tile_east [ord::dbu_to_microns [[[find_macro $block u_tile1b] getBBox] xMax]]
set tile_pins [lsearch -all -inline -glob $south_pins tile_*]
set vec_pins [lsearch -all -inline -glob $south_pins vec_*]
set pitch [expr {$stream_pin_tracks * [layer_pitch $tech $pin_layer_south]}]

set start [expr {$tile_west - $macro_halo - $pin_edge_margin - ([llength $tile_pins] - 1) * $pitch}]
if {$start < $core_llx + $pin_edge_margin} {
  error "tile pins do not fit west of the tile row"
}
foreach pin $tile_pins {
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $start $die_lly] -force_to_die_boundary
  set start [expr {$start + $pitch}]
}
set start [expr {$tile_east + $macro_halo + $pin_edge_margin}]
foreach pin $vec_pins {
  place_pin -pin_name $pin -layer $pin_layer_south -location [list $start $die_lly] -force_to_die_boundary
  set start [expr {$start + $pitch}]
}

# West pins below the north band
set band_bottom [ord::dbu_to_microns [[[find_macro $block u_tr0] getBBox] yMin]]
set step [expr {2 * [layer_pitch $tech $pin_layer_west]}]
set start [expr {$core_lly + $pin_edge_margin}]
set pitch [expr {floor(($band_bottom - $macro_halo - $start) / [llength $west_pins] / $step) * $step}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $pin_layer_west -location [list $die_llx $start] -force_to_die_boundary
  set start [expr {$start + $pitch}]
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $south_pins && $name ni $west_pins} {
    error "port $name has no place in the pin order"
  }
}
