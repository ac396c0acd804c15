# Layout hooks that use the place-and-route tool's own options

# The tool's hold repair also pads ends that meet the margin narrowly, which cost
# 1,858 cells for five failing ends in an ECO; this option mends the misses alone.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_pin_swap -skip_gate_cloning
}
