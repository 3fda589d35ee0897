tile_engine-11: the engine signed off again at the current bench
================================================================

The bench, which tests the engine through the top, changed after tile_engine-10
(status_edge frame, tests for mutant survivors), so the engine's whole sign-off ran again at
``714613b``. The layout is that of tile_engine-10: ``make gds abstract LEVEL=tile_engine
THREADS=6`` found every stage up to date in ``build/flow/tile_engine``. The run was
``signoff run signoff/tile_engine.toml -j 3 --out build/signoff/tile_engine-11``, beside
the top's whole run, and took 41 minutes::

    PASS  slack        36 of 36 items passed, 405 s
    PASS  clocks       10 of 10 items passed, 980 s
    PASS  power        3 of 3 items passed, 884 s
    PASS  routing      6 of 6 items passed, 925 s
    PASS  bench        14 of 14 items passed, 1151 s
    PASS  coverage     3 of 3 items passed, 1320 s
    PASS  gatesim      22 of 22 items passed, 2029 s
    PASS  drc          3 of 3 items passed, 2086 s
    PASS  mutants      2 of 2 items passed, 2439 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  ===============  ===============
Figure (sign-off)           tile_engine-10   tile_engine-11
==========================  ===============  ===============
Setup, func, SS             +14.9 ps         +14.9 ps
Hold, func, FF              +7.0 ps          +7.0 ps
Port register skew at SS    23.5 ps          23.5 ps
Clock slew at TT            33.1 ps          33.1 ps
Power on the workload (TT)  81.29 mW         81.29 mW
IR drop VDD, VSS            0.26%, 0.25%     0.26%, 0.25%
Coverage, lines, branches   99.8%, 98.3%     99.8%, 98.3%
Mutants, all                26 of 30         28 of 30
Mutants, control            19 of 20         20 of 20
==========================  ===============  ===============

The two survivors of the draw are ``complex_multiplier.sv:22`` (bit 3 of the rounding sum
inverted) and ``kernel_store.sv:185`` (the data gate's reset term stuck), both listed with
their analysis in the mutants record. The DRC deck ran on 61 of the die's 304 windows, and
34,153 markers in 12 rules that stock blocks break too were not judged (the command's own
notes). Paths through the tile SRAMs rest on their typical-only views.

tile_engine-12
--------------

The whole run again at ``614b08e``, with the assertion blocks' reset flag of ``66ad966``
and the bench of the scan capture and border-frame tests, on the same layout (the engine
synthesizes to the same netlist byte for byte): ``signoff run signoff/tile_engine.toml -j 3
--out build/signoff/tile_engine-12``, 41 minutes. SIGNOFF PASS, 28 checks passed, with the
figures of tile_engine-11 but coverage (99.8% of lines, 581 of 582; 98.3% of branches, 236 of
240, the new flag's lines counted) and the same two mutant survivors (28 of 30, 20 of 20).

tile_engine-13
--------------

The whole run again at ``6566779`` on a fresh machine, from an empty build folder: ``make gds
abstract LEVEL=tile_engine B=build/flow/tile_engine THREADS=6`` took 3 minutes from synthesis to
the GDS and the three timing views (final DEF sha256 ``4b156fb1...``), then ``signoff run
signoff/tile_engine.toml -j 4`` into the default folder, where the top's levels check reads it,
beside the top's flow and the start of its whole run. 37 minutes::

    PASS  gatesim      22 of 22 items passed, 1841 s
    PASS  drc          3 of 3 items passed, 1870 s
    PASS  mutants      2 of 2 items passed, 2205 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure equals tile_engine-12's: setup +14.9 ps (func, SS), hold +7.0 ps (FF), port
register skew 23.5 ps, clock slew 33.1 ps at TT, 81.29 mW, IR drop 0.26%, coverage 99.8% of
lines and 98.3% of branches, mutants 28 of 30 and 20 of 20 with the same two survivors.

tile_engine-15
--------------

The whole run again on a fresh machine at ``11ebe23`` (the engine's RTL, bench and flow are
unchanged since), from an empty build folder: ``make gds abstract LEVEL=tile_engine
B=build/flow/tile_engine THREADS=6`` in under 3 minutes (final DEF sha256 ``4b156fb1...``,
final database ``b9315d87...``, as before), then ``signoff run signoff/tile_engine.toml -j 6``
into the default folder, beside the top's flow, 25 minutes::

    PASS  drc          3 of 3 items passed, 1289 s
    PASS  gatesim      22 of 22 items passed, 1293 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tile_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check, which the lock now holds for the engine's outline, is the 29th. Every
figure equals tile_engine-13's, with the same two mutant survivors. During the run, a make
call of the top re-ran the engine's finish stage once (its script had changed to take its
start stage from ``FINISH_FROM``): the final DEF, netlist, SPEF, database, GDS and views came
out byte for byte as before, but they were rewritten in place while the run read them.
