# Skagway-PE directory bank partition: limits from the block implementation specification

kind = "block"
kit = "asap7"
cells = 3000

# Clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# Clock in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

# Outline fixed at RTL freeze: the bank's footprint that the top's floorplan places four times
[[goal]]
figure = "die_area_um2"
min = 4220
max = 4224
