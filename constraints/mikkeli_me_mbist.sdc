# Memory BIST at speed, run from the TAP
set clk_period 941
set scan_en_value 0
set test_mode_value 0

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir cases.tcl]
source [file join $constraints_dir derates.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir resets.tcl]
source [file join $constraints_dir crossings.tcl]
