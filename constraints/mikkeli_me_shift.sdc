# Scan shift at 100 MHz, with scan_en free
set clk_period 10000
set scan_en_value ""
set test_mode_value 1

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir cases.tcl]
source [file join $constraints_dir derates.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir resets.tcl]
source [file join $constraints_dir crossings.tcl]
