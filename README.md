# FEC: fogging and long-range dose correction engine

FEC is the fogging and long-range dose correction engine of a VSB mask writer's data-path ASIC,
built in ASAP7 at 1.35 GHz. Shot records stream in on the west edge and build a density map of
up to 176 x 176 pixels; four tile engines convolve dose times density with the fogging and
develop-loading kernel by a 2-D block-floating-point FFT; a damped dose update repeats until the
largest change falls under a threshold; the dose factors leave on the east edge. Configuration
and status sit on a 100 MHz register ring. The top level `fec` holds 26 map and exposure SRAMs,
4 row-sum regfiles and four copies of the hardened partition `tile_engine` (nine SRAMs each).

![placed top level](runs/fec_placed.png)

**Status: not signed off.** The design is in its trial-netlist phase; see the table below and
`signoff/pending` for every open item.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, WNS >= 0 | not yet measured | |
| Ring clock | 10 ns | not yet measured | |
| Hold at FF | >= 0 | not yet measured | |
| Iteration cycles, full map | <= 44,100 | not yet measured | |
| Intake rate | >= 0.99 shots a cycle | not yet measured | |
| SLVT share | <= 25% of cells | not yet measured | |
| Engine utilization | 66% | not yet measured | |
| Channel between engines | <= 10 um | not yet measured | |
| Static IR drop | 2% top + 1% engine | not yet measured | |
| Scan chain length | <= 500 flops | not yet measured | |
| Cells, top own logic | <= 76,000 (planned 38,000) | not yet measured | |
| Cells, engine | <= 140,000 (planned 70,000) | not yet measured | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog: `fec_pkg`, `common/` wrappers, `top/` units, `engine/` tile engine |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | top-level testbench, case generator and cases, unit benches |
| `sim/` | simulation models of the SRAM macros and the two kit cells used in RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement and later stages, one script a stage |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `runs/` | run table and run records |

## Test command

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the flow at full
size as far as it goes today, the early sign-off on each placed level, the equivalence check of
the last netlist and the floorplan check. CI calls it from `.ci/run`.

The tools the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys,
Verilator, KLayout and Python 3 with NumPy.
