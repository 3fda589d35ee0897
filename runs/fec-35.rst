fec-35: the flow that CI and make signoff run, at 73f6f48
=========================================================

fec-35 is ``make flow LEVEL=fec`` with the default 8 threads on a clean
export of ``73f6f48`` (45 um logic bands, fec-30's placement script, the main
line's RTL), in build/flow/fec-35 with the engine views of
build/flow/tile_engine. The same flow at 4 threads (run fec-hc) gave the same
figures to the last digit, so the thread count draws nothing new.

==================================  =================  =================
Figure                              fec-34 (0c8b1cb)   fec-35 (73f6f48)
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       +2.0, 0            +4.4, 0
Hold (not repaired yet)             -7.7               -7.6
Slew violations (DRV report)        0                  0
Placed standard cells               164,569            162,101
SLVT share, top and block           5.8%, 9.7%         5.4%, 9.5%
Accumulate loop slack               +246.0 ps          +231.4 ps
Floorplan check                     not run            0 failed
==================================  =================  =================

Setup meets at placement on the flow's own draw, and the top's placed setup
row leaves the pending list. The margin rests on the draw: on 0c8b1cb one of
four draws of the placer's seed missed by 164.3 ps (fec-34), on single long
hops of the configuration and status network that no change of fec-33 and
fec-34 removed without moving something else. Not run here: the clock tree,
routing, equivalence (no RTL change of this work) and sign-off's early
checks. Figures through the engines rest on their views.
