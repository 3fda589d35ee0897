fec-15: port regions with their units' gates
============================================

fec-15 adds to each port region the gates that serve only its registers
(4,524 at the west edge, 2,068 east, 658 north), releases new cells of the
band regions and new buffers of the others, and places RTL ``36ee232`` (the
intake's zero-row lookup, the dose multiply in nibbles and the sequencer's own
scan copy).

==================================  =================  =================
Figure                              fec-14             fec-15
==================================  =================  =================
Top RTL                             ``85d930a``        ``36ee232``
WNS, TNS at SS (ideal clocks)       -785.0, -18,221    -1,520.9, -160,680
Failing endpoints                   179                747
==================================  =================  =================

The intake's strip at the west edge is 32 um wide and already holds the
regfiles and the accumulate loop's fence, so its gates did not fit: the area
multiply missed by 1,520.9 ps. The readout and the ring stop lost time the
same way. Not kept; fec-16 is the same run without the gates.
