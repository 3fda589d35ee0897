include = "signoff/fec.limits.toml"
design = "designs/fec.json"
# the top holds 318,000 cells: every tool gets three times its default time-out
patience = 3

# the layout's and the engine's build folders; a run record names its own
# with -D layout=... -D engine=...
[vars]
layout = "build/flow/fec"
engine = "build/flow/tile_engine"

# The base is laid out from the netlist of the RTL as frozen, and the STATUS
# fix made since is a patch on its routed database, so the RTL's own netlist
# is synthesized apart (make rtl-synth).
[files]
synth = "build/flow/fec_rtl/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The STATUS fix (CONVERGED reads 0 while BUSY reads 1 after a ring reset)
# adds cells at the ring stop's exit register and moves nothing.
[frozen]
start = "$layout/5_3_eco.def"
keep = ["clock_tree", "placement", "pins", "ports", "outline"]
reason = "STATUS fix after netlist freeze: eight cells mask bit 1 of a STATUS read with the core's busy copy at the ring stop's exit register; every cell of the routed base keeps its place and the clock tree is untouched"

[[macro]]
name = "fakeram7_256x256"

# inside the engines
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "tile_engine"
lef = "$engine/tile_engine.lef"
gds = "$engine/final.gds"
lib = { slow = "$engine/tile_engine_slow.lib", typical = "$engine/tile_engine_typical.lib", fast = "$engine/tile_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; the engines' scan inputs then come from the scan_in ports, where the RTL ties them to zero"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside reset pins, each synchronized in its own domain"

# the register ring crossing (specification, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.u_ring_side.start_request", "u_ring_cdc.u_ring_side.kernel_request",
        "u_ring_cdc.u_ring_side.status_request", "u_ring_cdc.u_core_side.start_acknowledge",
        "u_ring_cdc.u_core_side.kernel_acknowledge", "u_ring_cdc.u_core_side.status_acknowledge"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.u_core_side.core_in_reset", "u_ring_cdc.u_ring_side.ring_in_reset"]
reason = "each side's in-reset flag, a registered level, into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_ring_side.shadow_*"]
reason = "configuration and kernel words held in the ring domain while a start or kernel request is up; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_core_side.snapshot_*"]
reason = "status snapshot held in the core domain from its acknowledge until the request falls; the ring side loads it only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["shot_data[57]", "shot_data[58]", "shot_data[59]", "shot_data[60]", "shot_data[61]", "shot_data[62]", "shot_data[63]"]
reason = "flag bits 63:57 of the shot record are ignored (interface, Shot port)"

# The ring clock's chain is the last scan port, timed on its own clock.
[[timing.port]]
name = "scan_in[127]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[127]"
modes = ["func"]
output_ns = [0.0, 4.0]

# scan ports: a quarter period in mission mode, where scan_en holds them idle, 4 ns in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.185]
output_ns = [0.0, 0.185]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# mission ports during scan shift
[[timing.port]]
name = "shot_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "dose_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
