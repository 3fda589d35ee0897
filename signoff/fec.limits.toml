# FEC top level: the specification's limits

kind = "block"
kit = "asap7"

# planned 38,000 cells of the top's own logic, ceiling at twice that
cells = 76000

[limits]
# 3% per rail for the block, of which the top takes 2%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeregfile_128x64 = 3.0

# core clock, mission mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# ring clock, mission mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# shot port
[[timing.port]]
name = "shot_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.33]

# dose factor port
[[timing.port]]
name = "dose_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.33]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# throughput: one full-map correction iteration, and one shot a cycle
[[goal]]
figure = "bench_iteration_cycles"
max = 44100

[[goal]]
figure = "intake_rate"
value = "bench_intake_shots / bench_intake_cycles"
min = 0.99

# outline at RTL freeze: a die of 711.99 x 510.03 um, 1.4 : 1
[[goal]]
figure = "die_area_um2"
max = 363140
