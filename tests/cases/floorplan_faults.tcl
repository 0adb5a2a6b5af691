# Placement faults that the floorplan check must report
# expect: macro_orientation
# expect: pin_order
# expect: keepout
# expect: scan_chains
# expect: supply_pins

set block [ord::get_db_block]

# A north macro turned back to N, so its clock pins face up
foreach inst [$block getInsts] {
  if {[string match u_sp1?u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Two tile_data pins swapped
set low [lindex [[$block findBTerm "tile_data\[3\]"] getBPins] 0]
set high [lindex [[$block findBTerm "tile_data\[4\]"] getBPins] 0]
set low_box [lindex [$low getBoxes] 0]
set high_box [lindex [$high getBoxes] 0]
set low_layer [$low_box getTechLayer]
set high_layer [$high_box getTechLayer]
set low_rect [list [$low_box xMin] [$low_box yMin] [$low_box xMax] [$low_box yMax]]
set high_rect [list [$high_box xMin] [$high_box yMin] [$high_box xMax] [$high_box yMax]]
odb::dbBox_destroy $low_box
odb::dbBox_destroy $high_box
odb::dbBox_create $low $high_layer {*}$high_rect
odb::dbBox_create $high $low_layer {*}$low_rect

# A register moved into the halo beside u_tr1
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match u_tr1?u_macro [$inst getName]]} {
    set box [$inst getBBox]
    $flop setLocation [expr {[$box xMax] + 500}] [expr {[$box yMin] + 2700}]
  }
}

# One scan cell taken off its chain, and one supply pin left open
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $flop} {
    set victim $inst
    break
  }
}
[$victim findITerm SI] disconnect
[$victim findITerm VDD] disconnect
