fec-eco-4: the ECO revision's whole sign-off run with --record
==============================================================

``signoff run signoff/fec_eco.toml -j 8 --record`` on the ECO revision of fec-eco-2 (the same
build folder and layout as fec-eco-3, picture ``fec-eco-2.png``), started at commit ``455e470``,
ran from 22:33:34 to 02:18:27, 3 h 44 min 53 s. Side jobs at low priority shared the machine in
its first hour (equivalence jobs of run equiv-steps, under 3 GB each, and the proofs of
``drain_window`` on two cores). Of 31 checks, 30 passed and record failed, so the verdict is
SIGNOFF FAIL, not a pass:

.. code-block:: text

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fec_eco:record: remove the row
            note: 24 figures were written to runs/signoff.csv, not compared

The run wrote the revision's 24 figures to ``runs/signoff.csv`` (committed with this record),
and record failed on the project's own pending list: the row ``fec_eco:record``, which named
the missing figures, was still in it, and the command fails a pending row under which nothing
fails. The row was taken out after the run. A whole run on the committed file is the step to
SIGNOFF PASS (``signoff/pending``, ``fec_eco_signoff_whole``); at about 3 h 45 min it did not
fit in what was left of the session.

The run had a 32 GB swap file as a cushion, as fec-eco-3 did. The command's own process
peaked at 41.5 GB (its maximum resident size), and at most 1.3 GB went to swap. The swap file
is a setting of the machine, not of the project, and was removed after the run.

Checks
------

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 165 s
    PASS  structure    7 of 7 items passed, 218 s
    PASS  bench        16 of 16 items passed, 290 s
    PASS  design       14 of 14 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 678 s
    PASS  placement    4 of 4 items passed, 799 s
    PASS  frozen       6 of 6 items passed, 1158 s
    PASS  rtl          7 of 7 items passed, 1351 s
    PASS  crossings    7 of 7 items passed, 1496 s
    PASS  gatesim      24 of 24 items passed, 2494 s
    PASS  mutants      2 of 2 items passed, 2578 s
    PASS  grid         7 of 7 items passed, 3646 s
    PASS  lvs          7 of 7 items passed, 4800 s
    PASS  drc          3 of 3 items passed, 6492 s
    PASS  electrical   13 of 13 items passed, 6835 s
    PASS  parasitics   3 of 3 items passed, 6843 s
    PASS  slack        42 of 42 items passed, 6851 s
    PASS  corners      11 of 11 items passed, 6854 s
    PASS  power        4 of 4 items passed, 7291 s
    PASS  exceptions   3 of 3 items passed, 9005 s
    PASS  constrained  19 of 19 items passed, 9006 s
    PASS  clocks       16 of 16 items passed, 9006 s
    PASS  sdc          21 of 21 items passed, 9007 s
    PASS  macros       15 of 15 items passed, 9879 s
    PASS  ir           2 of 2 items passed, 10748 s
    PASS  routing      6 of 6 items passed, 13452 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fec_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Figures
-------

Every figure is the same as in fec-eco-3, on the same layout:

====================================  ===================  ====================
Figure                                fec-eco-4 (ECO)      fec-signoff-3 (base)
====================================  ===================  ====================
Setup at SS, functional mode          +23.0 ps             +24.0 ps
Hold at FF                            +10.1 ps             +10.5 ps
Accumulate loop, setup at SS          +42.8 ps             +96.5 ps
Cells added or moved (bound 200)      64                   
Cells resized, removed                13, 0                
Router violations, DRC deck           0, 0                 0, 0
Power on the workload, TT             674.3 mW             674 mW
Mutants (default draw)                29 of 30, 18 of 20   
====================================  ===================  ====================

The mutant check's three survivors are ``engine_output.sv:105``, ``sequencer.sv:169`` and
``engine_control.sv:135``; each now has a proof that no port shows it (runs/mutants.rst), which
the command does not read. The loop's figure is the least setup slack of the ends in
``u_intake.u_loop`` in the timing check's table (``timing/func/SS/sta.tsv``), from
``select_file[1]`` to ``write_data[16]``, as in runs/accumulate_loop.rst.
