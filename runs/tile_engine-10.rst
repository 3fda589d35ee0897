tile_engine-10: the engine signed off
=====================================

The engine was built again from a clean build folder on a new build
machine, at ``dd74fd9`` (engine RTL of ``c850f03``, unchanged since
tile_engine-9), with ``make gds abstract LEVEL=tile_engine THREADS=6`` into
``build/flow/tile_engine``. The whole flow took about three minutes. The
layout is that of tile_engine-9: the same 370,523 vias, the same slack on the
routed database (setup +11.71 ps, hold +8.06 ps at 5_3_eco), and a rebuild
with eight threads gave a byte-identical final DEF, SPEF and database. The
layout picture is the one of tile_engine-9.

Sign-off
--------

The first whole run (``signoff run signoff/tile_engine.toml -j 4``) passed
every check but three. ``power`` and ``ir`` passed their figures, but their
pending rows had nothing left to hold and so failed, as the command asks; the
rows were taken out. ``record`` had no power figure, which
``--only power --record`` then wrote (81.29 mW on the workload of the
current bench, against 90.8 mW on the older workload of tile_engine-9). The
second whole run, at ``cd731d5`` (``-j 3``, out ``build/signoff/tile_engine``)::

    PASS  slack        36 of 36 items passed, 462 s
    PASS  clocks       10 of 10 items passed, 918 s
    PASS  power        3 of 3 items passed, 1232 s
    PASS  routing      6 of 6 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  coverage     3 of 3 items passed, 1469 s
    PASS  gatesim      22 of 22 items passed, 2276 s
    PASS  drc          3 of 3 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2728 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tile_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==========================  =====================================
Figure (sign-off)           tile_engine-10
==========================  =====================================
Setup, func, SS             +14.9 ps
Hold, func, FF              +7.0 ps
Clock skew, latency         44.2 ps, 223 ps at SS
Clock slew at TT            33.1 ps (limit 60)
Port register skew at SS    23.5 ps (limit 37.0)
Wire, vias                  283,396 um, 370,523
Router and DRC violations   0, 0
Power on the workload (TT)  81.29 mW, of which SRAMs 70.7 mW
IR drop                     0.26% VDD, 0.25% VSS (limit 1%)
Utilization                 67.9%
Cells at synthesis          34,661
Coverage (all benches)      99.8% lines, 98.3% branches
Mutants                     26 of 30, 19 of 20 in control
==========================  =====================================

Paths that touch the tile SRAMs rest on their typical-only views, so those
slacks are estimates. The DRC deck ran on 61 of the die's 304 windows, and
34,153 markers in 12 rules that stock blocks break too were not judged (the
command's own notes). The mutant survivors are listed in the mutants record.

The engine's run reads the top's RTL and bench too, since the bench tests it
through the top, so it must run again once either changes.
