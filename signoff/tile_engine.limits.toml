# Tile engine partition: the specification's limits

kind = "block"
kit = "asap7"

# planned 70,000 cells, ceiling at twice that
cells = 140000

[limits]
# 3% per rail for the block, of which the partition takes 1%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 5.0

# core clock, mission mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# outline at RTL freeze: 66% utilization gives a die of 156.76 x 182.25 um
[[goal]]
figure = "die_area_um2"
max = 28570
