# Gouveia-SAU pack partition: the specification's limits. Port budgets are the partition's own.
kind = "block"
kit = "asap7"

# Twice the pack's estimate of 22,000 cells at four lanes
cells = 44000

# The partition's share of the 3% IR-drop limit
[limits]
ir_drop_pct = 1.0

# Partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 850 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
