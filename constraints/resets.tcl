# Resets

# rst_n is asynchronous and enters clk only through the two-flop reset synchronizer. The zero delay only gives
# the port a clock, and it takes no reference pin, whose latency the bound would otherwise count. The bound
# is what a clocked pin would keep after 40% outside, and an asynchronous input has no hold check.
set core_reset [get_ports rst_n]
set_input_delay 0 -clock clk $core_reset
set_max_delay [expr {0.6 * $clk_period}] -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset

# trst_n clears the TAP's flops asynchronously. It is bounded like rst_n, against tck, and has no removal check.
set tap_reset [get_ports trst_n]
set_input_delay 0 -clock tck $tap_reset
set_max_delay [expr {0.6 * $tck_period}] -ignore_clock_latency -from $tap_reset
set_false_path -hold -from $tap_reset
