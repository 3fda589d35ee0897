fec-21: the sequencer held beside the intake
============================================

fec-21 moves fec-20's box for the sequencer and the ring crossing's core side
to the free middle slot of the west field's outer macro column (33 x 84 um),
away from the crossings (RTL ``0b6444f``).

==================================  =================  =================
Figure                              fec-19             fec-21
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -305.6, -14,318    -281.9, -9,840
Failing endpoints                   130                173
Accumulate loop slack               +161.6 ps          +23.8 ps
SLVT share                          11.0%              13.3%
==================================  =================  =================

The sequencer meets, but the box stands beside the regfiles, and the intake's
logic around the accumulate loop's fence was crowded: the loop kept only
23.8 ps against the 130 ps that the next stepping needs. The shot port's
inputs missed in the same crowd (``shot_data[13]`` to the skid buffer,
-262.9 ps). Not kept; the sequencer stays without a region.
