fec-24: copied read pointers in the collectors, the drop registered
===================================================================

``281f709`` gives each 35-bit slice of a collector's local request a copy of
the local queue's read pointer, as ``0b6444f`` did for the sides, and
registers a dropped shot beside the intake's head before the DROPPED counter,
which stands by the ring crossing, counts it a cycle later (the status copy
may lag the core by up to 9 ring cycles anyway). The RTL was placed with the
flow of ``32c1ed0`` (``make flow LEVEL=fec B=build/flow/fec-24``, 5 threads,
engine views of tile_engine-6 copied into the run folder).

==================================  =================  =================
Figure                              fec-23             fec-24
==================================  =================  =================
Top RTL                             ``0b6444f``        ``281f709``
WNS, TNS at SS (ideal clocks)       -214.4, -3,706     -64.7, -634
Failing endpoints                   57                 38
Hold (not repaired yet)             -7.4 ps            +0.7 ps
Slew violations (DRV report)        20                 16
Placed standard cells               180,947            170,470
SLVT share                          9.2%               11.0%
Accumulate loop slack               +161.1 ps          +184.4 ps
==================================  =================  =================

Both exposure sides and all four collectors meet. The first setup repair
ended at -90.4 ps and the second at -66.3 ps. The worst paths left are the
single ``dose_target`` copy in the north band to the four dose lanes in both
fields (-64.7 ps, about 415 um to the north-east lane), the map's
``answer_select`` to ``quadrant_doses`` (-47.7 ps), one scan input
(``scan_in[86]``, -46.0 ps) and the ring crossing's configuration and the
sequencer (-22.1 ps and less). The placed netlist is equivalent to the RTL
(run by hand as for fec-23, 32 s). It is the latest top run; the RTL at the
head equals its own again since ``af2f6bb`` (see fec-25).

What failed or was not checked
------------------------------

Setup misses by 64.7 ps against the goal of about -37 ps, and fec-25 shows
that a small change elsewhere can undo much of it. The core ``scan_out``
ports keep their seven-cycle exception. Sign-off's early run on the DEF
(``signoff run signoff/fec.toml --early build/flow/fec-24/3_3_place.def``)
passes lock, placement (taps), exceptions, constrained and sdc. Hold is not
repaired before the clock tree. Not run: the IR estimate, the clock tree and
routing. Figures through the engines rest on their placed, ideal-clock views
and are estimates.
