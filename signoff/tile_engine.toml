include = "signoff/tile_engine.limits.toml"
design = "designs/tile_engine.json"

[files]
synth = "build/flow/tile_engine/1_synth.v"
def = "build/flow/tile_engine/final.def"
gds = "build/flow/tile_engine/final.gds"

[[macro]]
name = "fakeram_256x128"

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
