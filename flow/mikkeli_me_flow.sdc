# Layout constraints from the clock tree on

# Each mode SDC but shift holds scan_en by case analysis, and shift times at 10 ns. From the clock
# tree on we time the core at speed with scan_en and test_mode both free, so that one session repairs
# the paths of every mode: shift and capture paths as well as the functional ones, the TAP's
# test_mode paths among them. Sign-off still times each mode with its own SDC.
set clk_period 941

set constraints_dir [file normalize [file join [file dirname [file normalize [info script]]] .. constraints]]
source [file join $constraints_dir clocks.tcl]
source [file join $constraints_dir derates.tcl]
source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir resets.tcl]
source [file join $constraints_dir crossings.tcl]
