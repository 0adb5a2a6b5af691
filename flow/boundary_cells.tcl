# Boundary cells at the signal ports, after pin placement and before global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] pin_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set input_master [$db findMaster $pin_cell_input_master]
set output_master [$db findMaster $pin_cell_output_master]
set rows [pin_cell_rows $block]
set occupied [pin_cell_index $rows [pin_cell_blocked $block]]

# The scan ports wait for the stitching, since scan_in has no load yet and scan_out is tied low
set inputs 0
set outputs 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in $pin_cell_clock_ports} {
    continue
  }
  if {[string match scan_in* $port] || [string match scan_out* $port]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set inst [pin_cell_input $block $bterm $input_master]
    incr inputs
  } else {
    set inst [pin_cell_output $block $bterm $output_master]
    incr outputs
  }
  set distance [pin_cell_place $block occupied $rows $inst $bterm $pin_cell_reach]
  set farthest [expr {max($farthest, $distance)}]
}

set expected_inputs [expr {$signal_inputs - $scan_chain_count}]
set expected_outputs [expr {$signal_outputs - $scan_chain_count}]
if {$inputs != $expected_inputs || $outputs != $expected_outputs} {
  error "pin cells at $inputs inputs and $outputs outputs, not $expected_inputs and $expected_outputs"
}
puts [format "boundary cells: %d inputs, %d outputs, farthest %.2f um from its pin" $inputs $outputs $farthest]
