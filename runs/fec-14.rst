fec-14: crossing stages in the bands only
=========================================

fec-14 keeps only the band regions of fec-11: in each third of the north and
south bands next to the engine array, the crossing stages that end or start
there (the exposure's request and credit stages, the map's east flush stages,
the readout's request stages and the west answers). These registers have
almost no logic of their own, so nothing else has to stand in their boxes.
The east reset synchronizer joins the east port region, for ``dose_valid``.
RTL ``85d930a``, no cells released.

==================================  =================  =================
Figure                              fec-10             fec-14
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -226.1, -14,011    -785.0, -18,221
Failing endpoints                   321                179
Failing ports                       1                  1
==================================  =================  =================

The exposure sides now miss by at most 43 endpoints, and the worst paths are
of two kinds. Buffers of wires leaving a band were pulled into it, as in
fec-11: ``g_cross[0].second_request`` to the east side's FIFO ran through one
buffer driving 73.6 fF (-742.5 ps), and ``west_doses`` to the readout through
two of 36 and 46 fF (-356.3 ps). And the core synchronizer, free to move,
went east (-785.0 ps on the recovery from ``rst_n`` and -232.9 ps on
``shot_ready``). fec-16 lets new buffers go and holds the synchronizer at
the west edge.
