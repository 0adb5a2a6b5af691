# Test configuration of the mode

# scan_en is held in every mode but shift, so each of those times only its own paths. Shift leaves it
# free, so that its budget and every test enable it drives are timed, at the shift period.
if {$scan_en_value ne ""} {
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# test_mode is bit 0 of the TAP's scan configuration register. The TAP's flops have only an inverted
# output, so QN is held at the complement. The tap mode leaves it free, because the TAP changes it there.
if {$test_mode_value ne ""} {
    set_case_analysis [expr {!$test_mode_value}] [get_pins -hierarchical u_tap*scan_config?0?*/QN]
}
