fec-signoff-3: make signoff from an empty build folder
======================================================

.. image:: fec-38.png

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of ``1f65f7c`` with an
empty build folder. It rebuilt both levels, signed off the engine (tile_engine-14) beside the
top's build, signed off the top (fec-signoff-3) and ran the project's own checks. Both levels
give SIGNOFF PASS and every own check passes, so the base revision is signed off. The run
ended with exit 0 after 4 hours 21 minutes.

The layouts are fec-38's and its engine's: the final DEFs have the sha256 ``9028ffc5...`` (top)
and ``4b156fb1...`` (engine) of the earlier builds, and every sign-off figure equals
fec-signoff-2's and tile_engine-13's. This run's verdicts differ from fec-signoff-2 only
because the stale pending row ``fec:drc`` is gone, and the lock now holds the outline goal
(``die_area_um2``) at both levels, which both pass.

Schedule
--------

The run shared the machine with other work of up to about 10 GB and 6 cores, started under
a lower out-of-memory priority. Sign-off's own process peaked at 36.3 GB, and the machine's
free memory fell to 1.0 GB once, when another job beside it was stopped by the kernel.

=====================================  ========  ========  ==============
Step                                   Start     End       Time
=====================================  ========  ========  ==============
Engine to GDS and views                03:00:55  03:03:22  2 min 27 s
Engine sign-off, ``-j 6``              03:03:22  03:30:47  27 min 25 s
Top to GDS (beside the engine's run)   03:03:22  03:24:22  21 min 0 s
Top sign-off, ``-j 8``                 03:30:47  07:17:09  3 h 46 min 22 s
Own checks                             07:17:09  07:21:47  4 min 38 s
Whole                                  03:00:55  07:21:48  4 h 20 min 53 s
=====================================  ========  ========  ==============

The top's checks ended in another order than in fec-signoff-2 (placement at 5,536 s
against 2,315 s, lvs at 9,423 s against 1,969 s, drc at 6,251 s against 5,928 s), but its
last check, routing, ended 112 s sooner (13,553 s). Its 24 strips again ran one at a time,
each once the timing, power and IR sessions had given their memory back.

The top
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 140 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  structure    7 of 7 items passed, 190 s
    PASS  bench        15 of 15 items passed, 218 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 1354 s
            note: not a full proof: 151 of 96562 compare points rest on 20000 random cycles (...)
    PASS  gatesim      22 of 22 items passed, 2494 s
    PASS  mutants      2 of 2 items passed, 3436 s
    PASS  crossings    7 of 7 items passed, 3550 s
    PASS  placement    4 of 4 items passed, 5536 s
    PASS  power        4 of 4 items passed, 6052 s
    PASS  drc          3 of 3 items passed, 6251 s
            note: the deck ran on 749 of the die's 3744 windows; --seed draws others
            note: 585205 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 7035 s
    PASS  parasitics   3 of 3 items passed, 7043 s
    PASS  slack        42 of 42 items passed, 7048 s
    PASS  corners      11 of 11 items passed, 7049 s
    PASS  grid         7 of 7 items passed, 7381 s
    PASS  exceptions   3 of 3 items passed, 9156 s
    PASS  constrained  19 of 19 items passed, 9158 s
    PASS  clocks       16 of 16 items passed, 9158 s
    PASS  sdc          21 of 21 items passed, 9159 s
    PASS  lvs          7 of 7 items passed, 9423 s
    PASS  ir           2 of 2 items passed, 10819 s
    PASS  macros       15 of 15 items passed, 10819 s
    PASS  routing      6 of 6 items passed, 13553 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ===============================================
Figure                                     fec-signoff-3
=========================================  ===============================================
Setup, func, SS / TT / FF                  +24.0 / +135.6 / +194.5 ps
Hold, func, FF / TT / SS                   +10.5 / +18.5 / +32.9 ps (shift mode the same)
Setup, shift, SS                           +248.9 ps
Port register skew, SS / TT / FF           25.2 / 20.8 / 20.6 ps (limit 37.0), 0 of 376 over
Clock slew at TT                           30.5 ps (limit 60)
Static IR drop, VDD / VSS                  1.50% / 1.63% (limit 2%)
Total power on the workload (TT)           674 mW, four engines at 81.29 mW each included
Coverage, lines / branches                 99.5% / 99.0%
Mutants, all / control                     27 of 30 (1 more equivalent) / 18 of 20
DRC deck, routing check                    0 violations in 749 windows; 0 violations, opens, shorts
Die area (goal at most 363,140 um2)        363,136 um2 (711.99 x 510.03 um)
Placed cells, utilization                  181,997; 60.1%
=========================================  ===============================================

The mutant check drew the same five survivors as fec-signoff-2, since the bench at ``1f65f7c``
is that of fec-signoff-2; the bench changes that catch two of them came later (mutants record).

The engine
----------

tile_engine-14, ``signoff run signoff/tile_engine.toml -j 6``: SIGNOFF PASS, 28 passed, with
setup +14.9 ps at SS, hold +7.0 ps at FF, port skew 23.5 ps, IR drop 0.26% / 0.25%, coverage
99.8% / 98.3%, mutants 28 of 30 and 20 of 20, 0 router and deck violations, and die area
28,569.9 um2 against the goal of at most 28,570 um2.

Own checks
----------

Every one passed: the scan shift simulation of the routed engine (16 chains, 7,340 flops,
longest 459) and the routed top (128 chains, 58,843 flops, longest 462, 52,192 captures compared
with 0 protocol findings); SLVT share (engine 13.9%, top 16.4%, block 15.3%); port register skew
(engine 21.9 ps, top 25.9 ps at the slow corner, at most 30); engine utilization (66.0% at the
floorplan, 67.5% routed); the engine array; the summed IR drop (1.76% / 1.88%); flat timing on
the routed levels (func setup +11.7 ps slow, hold +8.1 ps fast; shift +241.7 and +8.1 ps); and
the four-state reset check. The ECO's steps were not part of ``make signoff`` at ``1f65f7c``.
