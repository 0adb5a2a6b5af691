# Scan chains by placement. Cells are grouped by clock root, so that a chain changes root, and needs a
# lockup latch, only between groups. Groups and the cells in each follow one serpentine over the core,
# in bands of a chain's height, and the ordered list is cut into chains of equal length.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_roots.tcl]
source [file join [file dirname [info script]] pin_cells.tcl]

set block [ord::get_db_block]
set lockup [[ord::get_db] findMaster $lockup_master]
set core [$block getCoreArea]
set band_height [expr {[$core dy] / $scan_chain_count}]

proc serpentine {core band_height x y} {
  set band [expr {int(($y - [$core yMin]) / $band_height)}]
  set along [expr {$band % 2 == 0 ? $x - [$core xMin] : [$core xMax] - $x}]
  return [expr {$band * 1e9 + $along}]
}

# A register whose data comes from a port or from a register that is not scanned is a
# synchronizer's first stage
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  return [expr {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]}]
}

# Scan cells grouped by clock root
set groups [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] \
      [list $inst $x $y [serpentine $core $band_height $x $y]]
  }
}
set ranked {}
dict for {root members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  lappend ranked [list $root [serpentine $core $band_height [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}
set cells {}
foreach entry [lsort -real -index 1 $ranked] {
  lappend cells {*}[lsort -real -index 3 [dict get $groups [lindex $entry 0]]]
}
set total [llength $cells]
set lockups 0

# Each chain starts at the pin cell of its scan input and ends at that of its scan output
set input_master [[ord::get_db] findMaster $pin_cell_input_master]
set output_master [[ord::get_db] findMaster $pin_cell_output_master]
set rows [pin_cell_rows $block]
set occupied [pin_cell_index $rows [pin_cell_blocked $block]]

set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $scan_chain_count}]
  set order [lrange $cells $first [expr {$last - 1}]]
  set first $last

  # A chain must not end on a synchronizer's first stage, so such a cell moves one place up
  if {[first_stage [lindex $order end 0]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  if {[llength [[$scan_in getNet] getITerms]] != 0} {
    error "scan_in\[$chain\] has loads before stitching"
  }
  set pin_cell [pin_cell_input $block $scan_in $input_master]
  pin_cell_place $block occupied $rows $pin_cell $scan_in $pin_cell_reach
  set shift_net [[$pin_cell findITerm Y] getNet]
  set previous ""
  foreach entry $order {
    set inst [lindex $entry 0]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$previous ne "" && $root ne [clock_root [[$previous findITerm CLK] getNet]]} {
      # The net takes a name of its own, because a netlist reader refuses a wire and a cell of one name
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_out_$lockups"]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set shift_net $latch_net
      incr lockups
    }
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "scan_shift_[$inst getId]"]
      [$inst findITerm QN] connect $shift_net
    }
    set previous $inst
  }

  # The scan output leaves its tie and joins the chain's last cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  set pin_cell [odb::dbInst_create $block $output_master [pin_cell_name "scan_out\[$chain\]"]]
  [$pin_cell findITerm A] connect $shift_net
  [$pin_cell findITerm Y] connect $port_net
  pin_cell_place $block occupied $rows $pin_cell $scan_out $pin_cell_reach
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

# Every shift input is on a chain now
set tie_net [$block findNet scan_si_tie]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan cells left on the shift tie"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net
global_connect
puts "scan stitch: $total cells in $scan_chain_count chains, $lockups lockup latches"
