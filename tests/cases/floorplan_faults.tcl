# Placement faults that the floorplan check must report, one or more for each of its checks
# expect: outline
# expect: utilization
# expect: pin_sides
# expect: pin_order
# expect: macro_orientation
# expect: macro_legality
# expect: keepout
# expect: supply_pins
# expect: routing_layers
# expect: scan_chains
# expect: scan_lockups

set block [ord::get_db_block]
set die [$block getDieArea]

proc find_wrapper_macro {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match ${wrapper}?u_macro [$inst getName]]} {
      return $inst
    }
  }
}

# The die grows by 20 um in width, away from every pin, to 1.49:1
set wide [odb::Rect]
$wide init [$die xMin] [$die yMin] [expr {[$die xMax] + 20000}] [$die yMax]
$block setDieArea $wide

# Decap cells of some 2,000 um2 push the placed utilization over the routed target
set decap [[ord::get_db] findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 12000} {incr index} {
  odb::dbInst_create $block $decap fault_decap_$index
}

# tdo moved from the west edge to the north edge
set bpin [lindex [[$block findBTerm tdo] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 100000 [expr {[$die yMax] - 100}] 100100 [$die yMax]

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

# reg_ack raised to M8, above the signal layers
set bpin [lindex [[$block findBTerm reg_ack] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[$block getTech] findLayer M8] {*}$rect

# A north macro turned back to N, so its clock pins face up
set inst [find_wrapper_macro $block u_sp1]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM

# A tile macro nudged by 10 nm, which takes its pins off the M4 tracks
set inst [find_wrapper_macro $block u_tile1b]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 10}]
$inst setPlacementStatus FIRM

# A register moved into the halo beside u_tr1
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set box [[find_wrapper_macro $block u_tr1] getBBox]
$flop setLocation [expr {[$box xMax] + 500}] [expr {[$box yMin] + 2700}]

# The first scan cell of chain 0 taken off its chain, and its supply pin left open
set index [scan_index $block $lockup_master]
set victim [lindex [dict get [scan_trace_chain $block $index 0 $lockup_master 100000] cells] 0]
[$victim findITerm SI] disconnect
[$victim findITerm VDD] disconnect

# A lockup latch taken out of a later chain, so the clock root changes with no latch between
set bypassed 0
for {set chain 15} {$chain > 0 && !$bypassed} {incr chain -1} {
  foreach latch [dict get [scan_trace_chain $block $index $chain $lockup_master 100000] lockups] {
    set next ""
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next ne ""} {
      set shift_net [[$latch findITerm D] getNet]
      odb::dbInst_destroy $latch
      $next disconnect
      $next connect $shift_net
      set bypassed 1
      break
    }
  }
}
