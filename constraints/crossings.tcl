# Crossings between clk and tck

# The clocks are asynchronous, so their edges give a crossing no usable requirement. Every crossing is held
# to one core period at speed instead, in every mode, which keeps it short whatever the placement and
# leaves each synchronizer a full cycle to resolve.
set crossing_bound 941

# bist_start is a level from the TAP and enters clk through a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done returns through two tck flops. The fail flags are captured only once the synchronized done
# is 1, and they have settled long before, because done takes at least one tck period to pass.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
