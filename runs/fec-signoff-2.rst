fec-signoff-2: the top's whole sign-off run on fec-38
=====================================================

.. image:: fec-38.png

The run judged fec-38, the top of ``6566779`` built from an empty build folder on a fresh
machine: ``make gds LEVEL=fec THREADS=8`` took 18 minutes from synthesis to the GDS (final DEF
sha256 ``9028ffc5...``), after the engine of tile_engine-13. The flow's routed figures are
fec-38's (setup +35.65 ps at SS, hold +11.15 ps at FF, 0 router violations). The engine's whole
run (tile_engine-13) had filled ``build/signoff/tile_engine`` before the levels check read it.
The command was ``signoff run signoff/fec.toml -j 8 --record``, with ``patience = 3`` in the
configuration. It ran from 21:38 to 01:26, 3 hours 48 minutes. Sign-off's own process held
20 to 24 GB and peaked at 36 GB in the first half hour; the machine kept at least 6 GB free, and
the 40 GB swap file added for this run was never used. The
times are the run's clock when each check ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 140 s
    PASS  structure    7 of 7 items passed, 177 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  bench        15 of 15 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  rtl          7 of 7 items passed, 1267 s
    PASS  crossings    7 of 7 items passed, 1438 s
    PASS  lvs          7 of 7 items passed, 1969 s
    PASS  gatesim      22 of 22 items passed, 2016 s
    PASS  placement    4 of 4 items passed, 2315 s
    PASS  mutants      2 of 2 items passed, 3105 s
    FAIL  drc          3 of 4 items passed, 5928 s
            fail pending/*: nothing fails under the pending row fec:drc: remove the row
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeregfile_128x64
            note: the deck ran on 749 of the die's 3744 windows; --seed draws others
            note: 585205 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  grid         7 of 7 items passed, 5972 s
    PASS  power        4 of 4 items passed, 7107 s
    PASS  electrical   13 of 13 items passed, 7631 s
    PASS  parasitics   3 of 3 items passed, 7643 s
    PASS  slack        42 of 42 items passed, 7649 s
    PASS  macros       15 of 15 items passed, 7651 s
    PASS  corners      11 of 11 items passed, 7652 s
    PASS  exceptions   3 of 3 items passed, 9506 s
    PASS  constrained  19 of 19 items passed, 9507 s
    PASS  clocks       16 of 16 items passed, 9507 s
    PASS  sdc          21 of 21 items passed, 9508 s
    PASS  ir           2 of 2 items passed, 11056 s
    PASS  routing      6 of 6 items passed, 13665 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fec (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check ran to its end, the first time for a whole run at the top.

What failed
-----------

``drc`` alone, and not on the layout: the deck passed (258 rules, 0 violations in the 749
windows it drew; the GDS holds every wire, via, pin and cell of the database). The item that
failed is the pending row ``fec:drc``, which had stood for the unfinished deck of fec-signoff-1:
sign-off fails a pending row under which nothing fails. The row has come out after this run.
With it removed, ``signoff run signoff/fec.toml --only drc -j 14 --out build/signoff/fec_drc_2``
on the same layout took 47 minutes and passed::

    PASS  drc          3 of 3 items passed, 2844 s
            note: the deck ran on 749 of the die's 3744 windows; --seed draws others
            note: 585205 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL fec (not signed off): 1 passed; not run: lock, design, ...

That run is partial and no sign-off; the verdict of a whole run without the row has not been
seen. No other check failed in fec-signoff-2.

The routing check cut the die into twelve strips and ran the router's checker on each, once on
each of two grids of its own (tiles 17 and 21). The strips' own reports hold 460 markers on the
first grid and 192 on the second (on the first: 315 end-of-line rules, 63 spacing, 49 width, 33 corner spacing); the
check kept none of them: 0 violations, 0 opens in 191,217 signal nets, 0 shorts. The flow's
router, with its own reading of the rules, counts 0 on the same layout and notes 482 line ends
and 71 cuts that a stricter reading would flag (its checker on one box of the west band). Each
strip took two to three minutes once the deck had ended; before that, strips waited up to an
hour for memory behind the deck and the timing checks.

Figures
-------

=========================================  ===============================================
Figure                                     fec-38 (fec-signoff-2)
=========================================  ===============================================
Setup, func, SS / TT / FF                  +24.0 / +135.6 / +194.5 ps
Hold, func, FF / TT / SS                   +10.5 / +18.5 / +32.9 ps (shift mode the same)
Setup, shift, SS                           +248.9 ps
Port register skew, SS / TT / FF           25.2 / 20.8 / 20.6 ps (limit 37.0), 0 of 376 over
Clock slew at TT                           30.5 ps (limit 60), 0 of 29,489 pins over
Static IR drop, VDD / VSS                  1.50% / 1.63% (limit 2%; ideal supplies on the M7 pins)
Total power on the workload (TT)           674 mW, four engines at 81.29 mW each included
Coverage, lines / branches                 99.5% (2,300 of 2,312) / 99.0% (884 of 893)
Mutants, all / control                     27 of 30 (1 more equivalent) / 18 of 20
Gate-level simulation                      22 of 22 runs pass, the synthesized and final netlists
Timed endpoints, exceptions                135,306 endpoints; 16 exceptions over 1,054 endpoints
Placed cells, utilization (sign-off)       181,997; 60.1%
Wire length                                2.93 m
=========================================  ===============================================

The five mutant survivors are those of the draw c3_mut, each with its analysis in the mutants
record. Paths through the map and exposure SRAMs and the regfiles rest on their typical-only
views, and the engines are timed by their own views, not flat; the project's flat timing check
covers that.
