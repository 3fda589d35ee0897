fec-eco-6: the ECO revision signed off on the patched base
==========================================================

.. image:: fec-eco-6.png

``signoff run signoff/fec_eco.toml -j 8 --record`` on the ECO revision of fec-eco-5 (the
overflow ECO on fec-40), at commit ``4d39fe4``, with the engine of tile_engine-15, from
17:03:42 to 20:01:26 (2 h 57 min 44 s). It gives SIGNOFF PASS::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 158 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  placement    4 of 4 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 526 s
    PASS  crossings    7 of 7 items passed, 707 s
    PASS  frozen       6 of 6 items passed, 1110 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 1285 s
    PASS  lvs          7 of 7 items passed, 1800 s
    PASS  gatesim      24 of 24 items passed, 2085 s
    PASS  mutants      2 of 2 items passed, 2822 s
    PASS  grid         7 of 7 items passed, 4659 s
    PASS  drc          3 of 3 items passed, 4726 s
    PASS  electrical   13 of 13 items passed, 5085 s
    PASS  parasitics   3 of 3 items passed, 5088 s
    PASS  slack        42 of 42 items passed, 5094 s
    PASS  corners      11 of 11 items passed, 5094 s
    PASS  power        4 of 4 items passed, 5446 s
    PASS  exceptions   3 of 3 items passed, 7549 s
    PASS  constrained  19 of 19 items passed, 7549 s
    PASS  clocks       16 of 16 items passed, 7550 s
    PASS  sdc          21 of 21 items passed, 7550 s
    PASS  ir           2 of 2 items passed, 8408 s
    PASS  macros       15 of 15 items passed, 8631 s
    PASS  routing      6 of 6 items passed, 10614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run wrote the revision's 24 figures to ``runs/signoff.csv``, committed with this record.
Against fec-eco-4's rows, four changed: setup slack (+23.0 to +24.0 ps), synthesis cells
(92,288 to 92,285), cell area and wire length, since the layout is now the ECO on fec-40.

The first attempt at ``e637346``, 25 minutes earlier, failed design on its first items::

    FAIL  design       13 of 14 items passed, 369 s
            fail bench/runs: 13 runs (at most 12)

The ECO bench added its own overflow run to the base's twelve, which now include
``ring_reset_status``. It was stopped there; ``4d39fe4`` ends the ECO revision's status run
with the overflow sequence instead, so that its bench keeps twelve runs (``make eco-bench``
passes; on the base RTL the status run fails on OVERFLOW, as it must).

The CI rehearsal on ``4d39fe4`` shared the machine for the run's first 43 minutes at low
priority. A 32 GB swap file stood as a cushion; the machine's used memory and swap together
peaked at 64,383 MB at 17:32, with both running, and at 55,618 MB with the run alone (one-minute
samples of the machine as a whole, not the command's own peak). The swap file is a setting of
the machine, not of the project, and was removed after the run.

After the run, a picture target given the ECO's folder with the base's settings rebuilt the
base flow into that folder and overwrote its files. The folder was removed and ``make eco``
rebuilt it in 6 min 27 s; its ``final.def``, ``final.gds`` and ``1_synth.v`` have the same
SHA-256 as the inputs that sign-off's report names (``ff0d83c5...``, ``ee27ad2e...``,
``de9735d2...``). The picture above was drawn from that rebuilt ``final.def``.

Figures
-------

=====================================  ====================  ====================
Figure                                 fec-eco-6 (ECO)       fec-signoff-4 (base)
=====================================  ====================  ====================
Setup at SS, functional mode           +24.0 ps              +24.0 ps
Hold at FF                             +10.1 ps              +10.5 ps
Setup at TT, FF                        +135.8, +193.6 ps
Hold at SS, TT                         +33.4, +18.6 ps
Accumulate loop, setup at SS           +42.8 ps              +96.5 ps
Cells added or moved (bound 200)       64
Cells resized, removed                 13, 0
Router violations, DRC deck            0, 0                  0, 0
Port skew, clk at SS (bound 37.0 ps)   25.2 ps               25.2 ps
Clock slew at TT (bound 60 ps)         30.5 ps
IR drop VDD, VSS (bound 2%)            1.50%, 1.63%          1.50%, 1.63%
Power on the workload, TT              674.3 mW              674 mW
Coverage, lines and branches           99.5%, 99.0%
Mutants (default draw)                 29 of 30, 18 of 20    29 of 30, 18 of 20
=====================================  ====================  ====================

The loop's figure is the least setup slack of the ends in ``u_intake.u_loop`` in the timing
check's table (``timing/func/SS/sta.tsv``), from ``select_file[1]`` to ``write_data[16]``, as
in fec-eco-4 (runs/accumulate_loop.rst). The mutant check's three survivors are
``engine_output.sv:105``, ``sequencer.sv:169`` and ``engine_control.sv:135``, each answered
in runs/mutants.rst.
