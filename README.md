# FEC: fogging and long-range dose correction engine

FEC is the fogging and long-range dose correction engine of a VSB mask writer's data-path ASIC,
built in ASAP7 at 1.35 GHz. Shot records stream in on the west edge and build a density map of
up to 176 x 176 pixels; four tile engines convolve dose times density with the fogging and
develop-loading kernel by a 2-D block-floating-point FFT; a damped dose update repeats until the
largest change falls under a threshold; the dose factors leave on the east edge. Configuration
and status sit on a 100 MHz register ring. The top level `fec` holds 26 map and exposure SRAMs,
4 row-sum regfiles and four copies of the hardened partition `tile_engine` (nine SRAMs each).

![placed top level](runs/fec-4.png)

**Status: not signed off.** Both levels are synthesized and placed at full size at the real
clock; the clock tree, routing, GDS and the sign-off command's full run are still to come. The
engine meets setup at placement, the top does not yet. Every open item stands in
`signoff/pending`; run records are in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, engine | 740.7 ps, WNS >= 0 | +27.5 ps at placement, +13.6 ps after a trial clock tree | tile_engine-6, tile_engine-8 |
| Core clock, setup at SS, top | 740.7 ps, WNS >= 0 | -226.1 ps at placement, ideal clocks | fec-10 |
| Ring clock | 10 ns | not reported on its own yet | |
| Hold | >= 0 | engine +10.3 ps at SS after the trial tree; FF and the top not measured | tile_engine-8 |
| Iteration cycles, full map | <= 44,100 | 39,838 | bench, RTL 8e5935f |
| Intake rate | >= 0.99 shots a cycle | 1.00 (32,384 shots in 32,384 cycles) | bench, RTL 8e5935f |
| Accumulate loop placed slack | >= 130 ps | +177.5 ps restructured, -27.8 ps plain | fec-3, fec-3-plain |
| SLVT share | <= 25% of cells | 13.3% engine, 14.9% top | tile_engine-4, fec-3 |
| Engine utilization | 66% | 67.0% | tile_engine-2 |
| Channel between engines | <= 10 um | 9.99 um | fec-3 |
| Static IR drop (estimate at placement) | 1% engine, 2% top | 1.15% engine (VSS), 1.82% top | tile_engine-4, fec-3 |
| Scan chain length | <= 500 flops, one top chain <= 499 | engine 459, top 460 | tile_engine-2, fec-10 |
| Cells at synthesis, engine | <= 1.5 x 140,000 (planned 70,000) | 34,670 | tile_engine-4 |
| Cells at synthesis, top own logic | <= 1.5 x 76,000 (planned 38,000) | 87,612; about 90,900 in a trial synthesis of RTL 4a93436 | fec-3 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 25 of 30 (26 of 30 and 17 of 20 at 222f6ea) | sign-off mutant run, RTL f1aa2ea |
| Mutants caught, engine | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutant run, RTL ec1b557 |
| Equivalence, placed netlist to RTL | proved | proved at both levels | `make equiv`, RTL d8c96aa |

The sizing parameter `LANES` is 2 (runs/sizing.rst). IR figures are estimates at placement with
the SRAMs at their specified power, before a clock tree; SRAM timing rests on the kit's
typical-only views, so every figure through a macro is an estimate.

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
