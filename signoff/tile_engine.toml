include = "signoff/tile_engine.limits.toml"
design = "designs/tile_engine.json"

[files]
synth = "build/flow/tile_engine/1_synth.v"
def = "build/flow/tile_engine/final.def"
gds = "build/flow/tile_engine/final.gds"

[[macro]]
name = "fakeram_256x128"

# macros of the top, which the top bench around the engine needs
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tile_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# the engine's own bench: every beat of nine tiles against the model, with stalls and resets
[[extra_bench]]
top = "tile_engine_tb"
files = ["tests/engine/tile_engine_tb.sv"]
plusargs = ["+test=basic", "+test=stalls +seed=1", "+test=reset +seed=3", "+test=kernel_reset +seed=4"]

# scan ports during shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The engine boundary is registered on both sides, and each side takes half of the period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
