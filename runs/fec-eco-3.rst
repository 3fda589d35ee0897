fec-eco-3: the ECO revision's first whole sign-off run to its end
=================================================================

``signoff run signoff/fec_eco.toml -j 8`` on the ECO revision of fec-eco-2 (the same build
folder, commit ``a09032a``, layout unchanged, picture ``fec-eco-2.png``) ran from 17:00:10 to
20:41:32, 3 h 41 min 22 s, with the machine to itself but for light side jobs at low priority
(the engine's seed-2 mutant draw at ``-j 2``, mutant proofs and short engine bench runs). Of 31
checks, 30 passed and record failed: ``runs/signoff.csv`` has no row for fec_eco yet, and the
command asks for one run with ``--record``. The verdict is therefore SIGNOFF FAIL, not a pass.

Because fec-eco-2's run was killed at 48 GB, this one ran with a 32 GB swap file on the build
disk. The sign-off's own process peaked at 39.1 GB (sampled each minute; 40.6 GB by the
kernel's count), while the drc check cut its windows, and the machine held 44.7 GB at most.
At most 1.0 GB went to swap. The swap file is a setting of the machine, not of the project,
and was removed after the run.

Checks
------

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 162 s
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  frozen       6 of 6 items passed, 1321 s
    PASS  rtl          7 of 7 items passed, 1477 s
    PASS  gatesim      24 of 24 items passed, 2700 s
    PASS  mutants      2 of 2 items passed, 2823 s
    PASS  grid         7 of 7 items passed, 4961 s
    PASS  placement    4 of 4 items passed, 5291 s
    PASS  slack        42 of 42 items passed, 5793 s
    PASS  corners      11 of 11 items passed, 5817 s
    PASS  lvs          7 of 7 items passed, 6091 s
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  crossings    7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed, 10155 s
    PASS  sdc          21 of 21 items passed, 10155 s
    PASS  macros       15 of 15 items passed, 10171 s
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    FAIL  record       error run: runs/signoff.csv has no row for fec_eco: run once with --record, and commit it
    SIGNOFF FAIL fec_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Electrical, parasitics and exceptions passed as well (the log lists them among the 30).

Figures
-------

====================================  ===================  ==================
Figure                                fec-eco-3 (ECO)      fec-signoff-3 (base)
====================================  ===================  ==================
Setup at SS, functional mode          +23.0 ps             +24.0 ps
Hold at FF                            +10.1 ps             +10.5 ps
Accumulate loop, setup at SS          +42.8 ps             +96.5 ps
Cells added, moved (bound 200)        64, 0
Cells resized, removed                13, 0
Nets rerouted                         261
Router violations, DRC deck           0, 0                 0, 0
Power on the workload, TT             674.3 mW             674 mW
Static IR drop, VDD / VSS             1.50% / 1.63%        1.50% / 1.63%
Clock slew at TT, port register skew  30.5 ps, 25.2 ps
Mutants (default draw)                29 of 30, 18 of 20
Coverage, lines / branches            99.5% / 99.0%
====================================  ===================  ==================

The loop's figure is the least setup slack of the ends in ``u_intake.u_loop`` in the timing
check's own table (``timing/func/SS/sta.tsv``), as in runs/accumulate_loop.rst.

What is open
------------

The record row: a run with ``--record`` writes the figures of the checks that it runs, and a
whole run then compares them. Neither has been run since, so
fec_eco has no SIGNOFF PASS yet (signoff/pending, ``fec_eco:record``). The next whole run,
``signoff run signoff/fec_eco.toml -j 8 --record``, with ``runs/signoff.csv`` committed after it,
is the step to the pass.
