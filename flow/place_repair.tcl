# Setup repair on the placed wires, ahead of legalization

# The stock placement stage only buffers for slew and load. Our paths are long enough that the
# placement's own wires decide them, so they are repaired here rather than after the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
