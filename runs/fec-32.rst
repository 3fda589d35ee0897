fec-32: the answer selects take their quadrant's reset
======================================================

``u_map.answer_select`` had its reset from the map's own copy, which the
placer puts among the map's control in the west field. Each quadrant's select
shift register now resets from ``quadrant_reset_n[q]``, the copy that the
quadrant's own registers use and that leaves reset in the same cycle, so no
cycle changes. The flow and the unit regions are those of fec-31, the RTL
``dd74fd9`` with that change.

==================================  =================  =================
Figure                              fec-31             fec-32
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -88.5, -654        -46.1, -201
Worst end without the scan inputs   -88.5              -24.9
Failing endpoints                   13                 10
Slew violations (DRV report)        0                  0
Placed standard cells               178,851            183,274
Accumulate loop slack               +174.1 ps          +180.1 ps
==================================  =================  =================

The two worst ends are scan inputs: ``scan_in`` to the first flop of a chain
in the north-west quadrant's strip (-46.1 ps) and in the dose reduction
(-45.1 ps). The scan ports stand on the south edge with 185 ps of input delay
in mission timing, and the chain heads are placed with their units. The core
paths left: the west flush data stage at the south edge to the north band's
crossing stage (-24.9 ps), a crossing's second stage to the east side's remote
entries (-24.5 ps), and the largest change to the sequencer (-15.2 ps).

The bench passed on this RTL (``make -f tests/bench.mk bench``, all eleven
runs, 41.4 s of CPU). The same run at 8 threads started on exactly the same
figures as at 4 (the first repair ended at -121.9 ps in both), so the thread
count gives no second draw; later records take other draws from the placer's
seed in a copy of the scripts that is not committed.

Neither fec-31's boxes nor this change were kept; fec-33 and fec-34 say why.
