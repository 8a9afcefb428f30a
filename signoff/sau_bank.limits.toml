# Gouveia-SAU bank partition: the specification's limits. Port budgets are the partition's own.
kind = "block"
kit = "asap7"

# Twice the bank's estimate of 19,000 cells
cells = 38000

# The partition's share of the 3% IR-drop limit
[limits]
ir_drop_pct = 1.0

[power.macro_mw]
fakeregfile_128x64 = 2.5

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
