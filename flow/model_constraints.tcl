# Clocks and case analysis of one mode for the block's timing model, without port budgets, drivers
# and derates. The caller sets mode_sdc, and block_view to flat or model.

# The models hold the block's nominal timing at their corner, so the chip applies its own derates, and
# they are checked against nominal flat timing.

# The model must not carry the budgets of ports.tcl or the driving cell, since the chip's own driver
# sets the transition at each pin. We take the mode's settings and the port load from the head of
# those files.
proc read_settings {file names} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach name $names {
    set found 0
    foreach line $lines {
      if {[regexp "^set $name \[^ \]+\$" $line]} {
        uplevel #0 $line
        set found 1
      }
    }
    if {!$found} {
      error "no setting of $name in $file"
    }
  }
}

set constraints_dir [file dirname [file normalize $mode_sdc]]
read_settings $mode_sdc {clk_period scan_en_value test_mode_value}
read_settings [file join $constraints_dir ports.tcl] port_load

set ::clock_tree_built 1
source [file join $constraints_dir clocks.tcl]
set_load $port_load [all_outputs]

# The flat design takes the mode's case analysis. In the model it is part of the arcs.
if {$block_view eq "flat"} {
  source [file join $constraints_dir cases.tcl]
  source [file join [file dirname [file normalize [info script]]] clock_gate_cases.tcl]
  release_held_clock_gates
}
