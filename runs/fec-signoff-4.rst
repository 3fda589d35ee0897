fec-signoff-4: the base top with the STATUS fix signed off
==========================================================

.. image:: fec-40.png

``signoff run signoff/fec.toml -j 8 --record`` on fec-40 at ``8dd1e15``, with the engine of
tile_engine-15, from 11:21:16 to 14:57:36 (3 h 36 min 20 s). The CI rehearsal, the project's
own checks and the hand-off views ran beside it at low priority for its first two hours, with
a 32 GB swap file on the machine as a cushion, of which up to 12.8 GB was used. It gives
SIGNOFF PASS::

    PASS  bench        16 of 16 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 441 s
    PASS  frozen       5 of 5 items passed, 1023 s
    PASS  rtl          7 of 7 items passed, 1963 s
    PASS  gatesim      24 of 24 items passed, 2558 s
    PASS  mutants      2 of 2 items passed, 2929 s
    PASS  drc          3 of 3 items passed, 5687 s
    PASS  slack        42 of 42 items passed, 6666 s
    PASS  lvs          7 of 7 items passed, 8239 s
    PASS  clocks       16 of 16 items passed, 9224 s
    PASS  ir           2 of 2 items passed, 10500 s
    PASS  routing      6 of 6 items passed, 12927 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS fec: 30 passed; not applicable: antenna, rebuilt, faults, record

The 30th check is frozen, new with the STATUS fix: against the routed database before the
patch (``5_3_eco.def``) the clock tree, placement, pins, ports and outline are unchanged, with
8 cells added, none moved, resized or removed, and 29 nets routed again. sign-off's equiv and
rtl checks compare the routed netlist and the fixed RTL through the RTL's own netlist
(``build/flow/fec_rtl/1_synth.v``). The bench check runs ``ring_reset_status`` among its 16
items, and so do gatesim (24 items) and the mutants' bench.

=====================================  =====================  =====================
Figure (sign-off)                      fec-signoff-3 (fec-38)  fec-signoff-4 (fec-40)
=====================================  =====================  =====================
Setup, func, SS                        +24.0 ps               +24.0 ps
Hold, func, FF                         +10.5 ps               +10.5 ps
Accumulate loop setup, SS              +96.5 ps               +96.5 ps
Port register skew, SS / TT / FF       25.2 / 20.8 / 20.6 ps  25.2 / 20.8 / 20.6 ps
Clock slew at TT                       30.5 ps                30.5 ps
Power on the workload (TT)             674.25 mW              674.25 mW
IR drop VDD, VSS                       1.50%, 1.63%           1.50%, 1.63%
Coverage, lines, branches              99.5%, 99.0%           99.5% (2,300 of 2,312), 99.0% (884 of 893)
Mutants, all, control                  27 of 30, 18 of 20     29 of 30, 18 of 20
Routing: violations, opens, shorts     0, 0, 0                0, 0, 0
DRC deck, 749 of 3,744 windows         0                      0 (585,216 stock markers not judged)
Cells at synthesis (files.synth)       91,591                 91,479 (the fixed RTL's netlist)
Cell area                              26,210.8 um2           26,211.5 um2
Wire length                            2,931,190 um           2,931,859 um
=====================================  =====================  =====================

The mutant survivors are ``engine_output.sv:105``, ``sequencer.sv:169`` and
``engine_control.sv:135``, each answered in the mutants record. The summed IR drop of the
project's own check, run after this run had written its report, is 1.76% on VDD and 1.88% on
VSS (at most 3%). record wrote 21 figures to ``runs/signoff.csv``; the three that changed are
the last three rows of the table.

Not covered: sign-off times the top with the engines' timing models (the project's flat timing
check passed on fec-40, fec-40's record), the SRAMs have typical-only views, the kit has no LVS
or antenna deck, and the DRC deck ran on a fifth of the die's windows.
