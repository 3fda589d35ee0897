# FEC: fogging and long-range dose correction engine

FEC is the fogging and long-range dose correction engine of a VSB mask writer's data-path ASIC,
built in ASAP7 at 1.35 GHz. Shot records stream in on the west edge and build a density map of
up to 176 x 176 pixels; four tile engines convolve dose times density with the fogging and
develop-loading kernel by a 2-D block-floating-point FFT; a damped dose update repeats until the
largest change falls under a threshold; the dose factors leave on the east edge. Configuration
and status sit on a 100 MHz register ring. The top level `fec` holds 26 map and exposure SRAMs,
4 row-sum regfiles and four copies of the hardened partition `tile_engine` (nine SRAMs each).

![routed top level](runs/fec-40.png)

**Status: the engine is signed off (tile_engine-15). The base top, fec-38's layout with the
STATUS fix added as a patch of eight cells on its routed database (fec-40), gives SIGNOFF PASS
in its whole run (fec-signoff-4). The overflow ECO revision, rebuilt on that base within its
bounds and proved equal to its patched RTL (fec-eco-5), gives SIGNOFF PASS in its whole run
(fec-eco-6). Release 1.0 is not made.** The top `fec` and its four `tile_engine` copies are routed to GDS at full size with
no router violation. The STATUS fix makes CONVERGED read 0 while BUSY reads 1 after a ring
reset during a frame; a new run of the top on the fixed RTL drew a placement that missed setup
by 73 ps (fec-39), so the base keeps the netlist of the RTL as frozen up to its routed repair,
and the stage `5_4_status_fix` adds the fix (RTL freeze, below). The ECO revision of the next
stepping (saturating pixel sums and a sticky OVERFLOW bit in STATUS) is made by `make eco` on
the base's routed database: 64 cells added, none moved (bound 200), loop setup +30.4 ps at SS
by the flow (fec-eco-1, and again on the patched base in fec-eco-5). The equivalence check,
made in steps, proves the routed top, the routed engine and the ECO's final netlist equal to
their RTL (fec-40, fec-eco-5). The ECO revision's whole sign-off run on the patched base passed
all 30 checks (fec-eco-6). Open items stand in `signoff/pending`; run records are in `runs/`.

## Targets and results

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | tile_engine-15, 11ebe23; tile_engine-14 (`make signoff`), 1f65f7c |
| Top sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen among them (3 h 36 min at -j 8) | fec-signoff-4 on fec-40, 8dd1e15; fec-signoff-3 (`make signoff`) on fec-38, 1f65f7c |
| `make signoff` from an empty build folder | SIGNOFF PASS at every level, own checks pass | both levels SIGNOFF PASS, every own check passes, 4 h 21 min, before the STATUS fix and without the ECO revision; not run since | fec-signoff-3, tile_engine-14, 1f65f7c |
| STATUS fix on the routed base: cells | reported | 8 added, 0 moved, resized or removed, 29 nets routed again, 0 router violations | fec-40, fec-signoff-4 (frozen) |
| ECO revision: cells added + moved | <= 200 | 64 added, 0 moved (13 resized in place, 0 removed); sign-off's frozen check 6 of 6 | fec-eco-5, 8dd1e15; fec-eco-1 |
| ECO revision: sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, frozen among them (2 h 58 min at -j 8); setup +24.0 ps at SS, hold +10.1 ps at FF | fec-eco-6 on fec-eco-5, 4d39fe4 |
| ECO revision: equivalence to the patched RTL | proved | proved in steps: the patched RTL against its synthesized netlist, that netlist against the ECO's final netlist | fec-eco-5 (own checks at 6d13d94); equiv-steps, 56ad17c |
| Accumulate loop, routed setup at SS (flow's extraction) | reported for both revisions | base +88.7 ps, ECO +30.4 ps | fec-38 (fec-40 the same), fec-eco-5 |
| Accumulate loop, setup at SS at sign-off | reported for both revisions | base +96.5 ps, ECO +42.8 ps (worst of the design +24.0 ps in both) | fec-signoff-4, fec-eco-6 (runs/accumulate_loop.rst) |
| Core clock, engine setup at SS (sign-off) | 740.7 ps, slack >= 0 | +14.9 ps | tile_engine-10 |
| Engine hold at FF (sign-off) | >= 0 | +7.0 ps | tile_engine-10 |
| Core clock, top setup at SS, placed | WNS >= about -37 ps | +8.3 ps, TNS 0 | fec-36, 70288a6 |
| Top setup and hold, routed (flow's extraction) | >= 0 | setup +35.7 ps at SS, hold +11.2 ps at FF | fec-40, fec-38 |
| Top setup and hold at sign-off | >= 0 | 42 of 42 items pass; setup +24.0 ps at SS, hold +10.5 ps at FF on fec-40, as on fec-38 | fec-signoff-4; fec-signoff-3 |
| Router violations | 0 | engine 0, top 0 | tile_engine-10, fec-40 |
| Sign-off routing check, top | 0 violations | 0 violations, 0 opens, 0 shorts (6 of 6 items) | fec-signoff-4, fec-signoff-3 |
| Sign-off DRC deck, top | 0 violations | 0 violations in the 749 windows drawn | fec-signoff-4, fec-signoff-3 |
| Clock slew at TT | <= 60 ps | engine 33.1 ps, top 30.5 ps | tile_engine-15, fec-signoff-4 |
| Port register skew (sign-off clocks check) | <= 37.0 ps | engine 23.5 ps; top 25.2 ps at SS, 20.8 at TT, 20.6 at FF on fec-40 (fec-36: 76.4 ps at SS) | tile_engine-15, fec-signoff-4 |
| Iteration cycles, full map | <= 44,100 | 39,838 | bench, 687e4b0 |
| Intake rate | >= 0.99 shots a cycle | 1.00 (32,384 shots in 32,384 cycles) | bench, 687e4b0 |
| Accumulate loop placed slack | >= 130 ps | +242.6 ps (plain loop -27.8 ps in fec-3-plain) | fec-36 |
| SLVT share | <= 25% of cells | engine 13.9%, top 16.8%, block 15.5% | tile_engine-10, fec-36 |
| Engine utilization | 66% | 66.0% at the floorplan, 67.5% routed | tile_engine-10 |
| Channels between engines | <= 10 um | 9.96 and 9.99 um | fec-36 |
| Static IR drop | engine 1%, top 2%, sum 3% | engine 0.26% / 0.25%, top 1.50% / 1.63% (VDD / VSS, sign-off), sum 1.76% / 1.88% | tile_engine-15, fec-signoff-4 |
| Scan chains | <= 500 flops, intake chain <= 499 | routed: 128 top chains shift intact at gate level, longest 462, intake chain 462 (463 in the ECO revision); engine 459; capture after shift matches at both levels | fec-40 own checks, fec-eco-5, scan-7 |
| Cells at synthesis, engine | <= 1.5 x 140,000 | 34,661 | tile_engine-10 |
| Cells at synthesis, top own logic | <= 1.5 x 76,000 | 87,612 at fec-3; 91,479 standard cells in the fixed RTL's netlist (91,591 in the frozen one) | fec-3, fec-signoff-4 |
| Coverage, all benches | >= 90% lines and branches | top 99.5% / 99.0%, engine 99.8% / 98.3% | fec-signoff-4, tile_engine-15 |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 in the whole run (seed 2: 25 of 30, 16 of 20) | fec-signoff-4; mut_check, db6b524; mut_check_s2 |
| Mutants, engine | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 (seed 2: 26 of 30, 18 of 20) | tile_engine-11, 714613b; mut_engine_s2_new, 2ef4a2a |
| Equivalence, final netlist to RTL | proved | proved in steps at both levels: the RTL against its synthesized netlist, then that netlist against the routed one (for the top the fixed RTL's own netlist against the patched routed netlist, 4 min 34 s); sign-off's own equiv and rtl checks pass as well | fec-40; equiv-steps, 56ad17c; tile_engine-15, fec-signoff-4 |
| Power on the workload (TT) | reported | engine 81.3 mW; top 674 mW, four engines included | tile_engine-15, fec-signoff-4 |
| Cells and SRAM macros as placed, block | about 318,000 cells, 66 macros | 336,729 cells (4 x 38,683 engine + 181,997 top; standard cells without taps, end caps or fill) and 66 SRAMs (26 + 4 at the top, 9 in each engine) | tile_engine-13 and fec-signoff-2 on fec-38 (runs/cell_kinds.rst) |
| Die area, goal at RTL freeze | engine <= 28,570 um2, top <= 363,140 um2 | 28,569.9 and 363,136 um2 | tile_engine-15, fec-signoff-4 |

The sizing parameter `LANES` is 2 (runs/sizing.rst). SRAM timing rests on the kit's
typical-only views, so every slack through a macro is an estimate, and the SRAMs' power is the
figure that the specification gives them.

## What is closed and what is open

Closed:

- Both levels are built at full size from a clean checkout to GDS, with their own clock trees
  and scan chains, and the router leaves no violation at either level. A rebuild gives the same
  layouts.
- The base revision is signed off: its whole sign-off run gave SIGNOFF PASS on fec-40, the
  layout with the STATUS fix (fec-signoff-4), after the engine's (tile_engine-15), and every
  own check passed on it. Before the fix, one `make signoff` from an empty build folder gave
  SIGNOFF PASS at both levels with every own check passing (fec-signoff-3, tile_engine-14).
- The STATUS fix: after a ring reset during a frame, STATUS reads CONVERGED 0 while BUSY reads
  1, as the interface demands. The bench run `ring_reset_status` failed before the fix and
  passes after it in both revisions. The routed base takes it as eight cells at the ring stop's
  exit register, with no cell moved, 0 router violations and sign-off's frozen check passing
  (fec-40, fec-signoff-4).
- The ECO revision is built by a script on the base's routed database within its bounds: 64
  cells added and none moved (at most 200), the overflow flop on an existing clock leaf of the
  loop and on the intake's chain (462 to 463 flops), no clock buffer, 0 router violations, setup
  +30.4 ps at SS and hold +10.8 ps at FF by the flow (fec-eco-1). Rebuilt on fec-40
  (fec-eco-5), its whole sign-off run gives SIGNOFF PASS with the same figures as the base's
  where they are shared (fec-eco-6). Its bench passes on the patched
  RTL and fails on the base RTL, as it must; its status run ends with the overflow sequence, so
  that the bench keeps the sign-off command's bound of twelve runs. Hand-off views of both revisions build (handoff-1),
  and `doc/integration.rst` gives the chip team ports, budgets, clocks, resets, scan, supplies,
  views and the revisions.
- CI takes both levels through detailed routing to GDS, with the function checks, coverage, the
  mutant proofs and the ECO's bench beside the flow, and builds and checks the ECO revision.
- The equivalence check proves both routed levels and the ECO's final netlist equal to their
  RTL, in steps: the RTL against its synthesized netlist, then that netlist against the routed
  one (equiv-steps; on the patched base in fec-40 and fec-eco-5), in CI and in `make signoff`.
- Every mutant survivor of the current draws has a bench test that kills it or a proof, run by
  `make proofs`, that no port shows it; `sequencer.sv:169` is the last one proved
  (`drain_window` beside `drain_busy`, runs/mutants.rst).
- The four-state reset check passes on the RTL of both revisions and on both routed netlists at
  gate level, with every STATUS answer known and OVERFLOW clear after reset; it fails as it must
  without the resets and on a patched RTL whose OVERFLOW is left without its reset (fec-eco-2).
- The two multicycle exceptions inside the core clock (scan_en, core scan_out) are backed by the
  scan testbench's protocol monitor, which fails a run that breaks their reasons (scan-6, scan-7).

Open (each in `signoff/pending` with its figure, or in its record):

- `make signoff` with the ECO revision does not fit one session: about 7 h 40 min from the
  measured parts (8 h 20 min with fec-eco-4's time for the ECO's sign-off), over the seven hours (Building, below; `make_signoff_session`). So release
  1.0, one `make signoff` from a clean checkout with SIGNOFF PASS at every level, is not made.
- Several mutant proofs rest on harness assumptions argued from the RTL but not proved (beat
  order, pointers kept between passes, exposure columns 0 to 9 unread, the map size held through
  a frame, hand-copied wiring of the top's hand-off registers), listed in the mutants record.
  The sign-off command counts a proved survivor as a survivor, so the top's seed-2 draw stays at
  25 of 30 (mut_check_s2), under its bar of 26, though each of its survivors is proved.
- The top's placed setup depends on the placer's draw. Of four seeds of the flow alone, three
  met (+2.0, +7.0 and +4.6 ps at SS) and one missed by 164.3 ps (fec-34), on a single long hop of
  the configuration and status network, the readout's copy of the map size, 393 um from the ring
  crossing to the east edge. The draws were made on the flow of `0c8b1cb`. The fixed RTL's own
  netlist drew another such placement (-165.4 ps placed, -73.2 ps routed, fec-39), which is why
  the base keeps the frozen netlist and takes RTL changes as patches on its routed database.
- The top's cells double from synthesis to routing, mostly repeaters on long nets and hold
  buffers on scan links between clock leaves (runs/cell_kinds.rst); an area job after release.

## RTL freeze

The RTL was frozen at commit `fb66679`. From there on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, named in its commit message.

Two changes have been made since. `66ad966` changes only the assertion blocks' reset flag,
after sign-off's gatesim check failed on it in fec-signoff-1, and synthesis gives the same
netlists. `8dd1e15` masks CONVERGED with BUSY in `ring_regs`, because the bench run
`ring_reset_status` failed: after a ring reset during a frame, STATUS read BUSY 1 and
CONVERGED 1 through the readout. The base layout takes that fix as a patch on its routed
database, not as a new run (fec-39 and fec-40): its synthesis reads the RTL as frozen, which
is `rtl/` with `flow/fec/status_fix.patch` taken out, and the stage `5_4_status_fix` adds the
eight cells of the fix. `make rtl-synth` writes the netlist of the RTL itself
(`build/flow/fec_rtl`), which sign-off and the equivalence check compare with the layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes for the chip team, design review |
| `rtl/` | SystemVerilog: `fec_pkg`, `common/` wrappers, `top/` units, `engine/` tile engine |
| `model/` | bit-exact Python reference model |
| `tb/`, `tests/` | top-level testbench, case generator and cases, engine and unit benches, scan shift bench, mutant proofs and probes |
| `sim/` | simulation models of the SRAM macros and the two kit cells used in RTL |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, macros, pins, power grid, placement, clock tree, routing, repair and finish, one script a stage; the STATUS fix on the routed base (`flow/fec/status_fix.tcl`, with the RTL change it takes in as `flow/fec/status_fix.patch`), the ECO's stages (`flow/eco/`) and the hand-off views (`flow/handoff.mk`) |
| `eco/` | the overflow ECO: the RTL, bench and case changes as patches, and its make rules |
| `scripts/` | floorplan and scan check, the project's own layout and timing checks, CI |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations (`fec_eco.toml` for the ECO revision), the specification's limits, pending items, the sign-off record |
| `runs/` | run table and run records; `signoff.csv` holds the recorded figures, written by `signoff run --record` (engine in tile_engine-9, top last in fec-signoff-4) |

## Building

    make gds abstract LEVEL=tile_engine THREADS=6   # the engine to GDS and its views for the top
    make gds LEVEL=fec                              # the top to GDS, and the RTL's own netlist (rtl-synth)
    make eco                                        # the ECO revision from the top's routed database
    make handoff REVISION=base                      # hand-off views under build/handoff/base (or eco)
    make signoff                                    # every level, sign-off, then the project's own checks

Each stage saves a database under `build/flow/LEVEL` and is redone only when the content of its
inputs changes. The engine is always built with six threads (`ENGINE_THREADS`) and the top with
eight, so that a build repeats exactly: the top rebuilt from an empty folder gives fec-38's
placement and routing, and with the STATUS fix the final DEF of fec-40 (sha256 `eec3fe02...`).
`make eco` builds `build/flow/fec_eco` from the
base's routed database and the RTL with `eco/rtl.patch` applied in `build/eco/src` (about 10
minutes, fec-eco-1), and `make handoff` writes the GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and standalone SDC of a revision (about 22 minutes and 5 GB a revision).

### Sign-off schedule

`make signoff` builds the engine, then runs the engine's sign-off (`-j 6`) beside the top's
build and the ECO revision's build, then the top's sign-off and the ECO revision's (`-j 8` each),
and then the project's own checks. Each step prints its start and end. Measured:

| Step | fec-signoff-2 (machine to itself) | make signoff run of fec-signoff-3 (shared) |
|---|---|---|
| Engine to GDS and views | 3 min | 2 min 27 s |
| Engine sign-off, `-j 6` (beside the top's build) | | 27 min 25 s |
| Top to GDS | 18 min | 21 min 0 s |
| Top sign-off, `-j 8` | 3 h 48 min | 3 h 46 min 22 s |
| Own checks | | 4 min 38 s |
| Whole | | 4 h 20 min 53 s |

The fec-signoff-3 run shared the machine with other work (up to about 10 GB and 6 cores), and
its ECO steps had not yet joined `make signoff`. fec-signoff-4, the top's whole run on fec-40
alone, took 3 h 36 min at `-j 8`, with the CI rehearsal, the own checks and the hand-off views
beside it for its first two hours and a 32 GB swap file as a cushion (up to 12.8 GB used).

The top's sign-off is bound by memory, not by cores. In fec-signoff-2 its own process held 20 to
24 GB from the first half hour on, and 28 to 32 GB before that, and its large sessions (timing,
power, IR drop and each of the routing check's 24 strips) took up to 15 GB each, so only one of
them ran at a time. The strips need 1.5 to 3 minutes of work each, but from 23 minutes on they
waited up to an hour each behind the timing (38 to 158 minutes), power (38 to 118) and IR drop
(119 to 184) sessions, and the last ended at 228 minutes. The machine's 48 GB therefore hold one
top sign-off at a time, and the ECO revision's sign-off must follow the base's. With the engine's
sign-off beside the top's build and the ECO's build (about 34 minutes with the engine's build),
the two top sign-offs one after the other (3 h 46 min in fec-signoff-3, and 2 h 58 min in
fec-eco-6 or 3 h 45 min in fec-eco-4) and the own checks after them (about 20 minutes: 4 min 38 s in fec-signoff-3, and
the equivalence checks of both routed levels and of the ECO netlist, 41 s, 2 min 3 s and
10 min 54 s on two threads in equiv-steps), `make signoff` with the ECO revision comes to about
7 h 40 min, or 8 h 20 min with fec-eco-4's time. That is 40 min to 1 h 20 min over the seven
hours that a session allows, and no choice
of `-j` shortens the memory-bound part. No run of `make signoff` with the ECO revision has been
made. The ECO revision's sign-off alone peaked at 41.5 GB in its own process (fec-eco-4) and
ran with a 32 GB swap file, of which it used 1.3 GB; the first such run, without one, was
killed at 48 GB (fec-eco-2). fec-eco-6 ran with the same swap file, the CI rehearsal beside it
for its first 43 minutes.

## Test command

    make ci

It runs, side by side where the machine allows: the sign-off command's lock, design, bench,
mutant and coverage checks at both levels; the ECO revision's bench on the patched RTL (and on
the base RTL, where it must fail); the mutant proofs; both levels through placement, the clock
tree, detailed routing, the routed repair and the finish stage to GDS, failing on a router
violation or on negative routed slack (setup at SS, hold at FF) that `signoff/pending` does not
list; the ECO revision built by `make eco` on the routed top, with its routed slack, router
violations, scan shift and gate-level four-state reset check; sign-off's early checks on each placed level and its slack, electrical, clocks and routing
checks on the routed engine; the equivalence check of both routed netlists and of the ECO's netlist against their RTL, in steps; the
scan shift simulation, the four-state reset check and the flat timing check on the routed levels; the floorplan check and the
project's own layout and timing checks, each also on a bad input that it must fail. Each step
prints its start and elapsed time, and the run its total. The rehearsal on `4d39fe4` from a
fresh clone with an empty HOME took 2,571 s (43 min) with every step passed, while the ECO
revision's whole sign-off run (fec-eco-6) shared the machine; on `5c6ff42`, beside fec-signoff-4,
2,928 s. On `339c248`, with the machine to itself, it took 1,557 s (26 min), within the 30
minutes aimed at (2,291 s on `181e7e9`). The top's flow to its finished layout comes first,
and after it the ECO revision's build and checks (499 s) and its equivalence (300 s) follow one
after the other, while the mutant proofs (1,188 s) and the sign-off command's function checks
(1,048 s at the top) run beside the flow. The routed top's equivalence, now proved without a via since its placed
netlist is the frozen one, took 360 s on `5c6ff42` against 117 s on `181e7e9`. CI calls it from
`.ci/run`.

The tools the project needs: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Yosys with sby
and Yices, Verilator, KLayout and Python 3 with NumPy.
