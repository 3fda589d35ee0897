fec-20: the sequencer held in the north band
============================================

fec-20 is fec-19 with one more region: the sequencer and the ring crossing's
core side, with the 688 gates that serve only their 307 registers, in the
strip of the north band's middle third under the ring stop.

==================================  =================  =================
Figure                              fec-19             fec-20
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -305.6, -14,318    -547.7, -128,655
Failing endpoints                   130                1,158
==================================  =================  =================

The first repair ended at -65.9 ps over 57 endpoints, the best so far, but
legalization then moved cells by up to 182.5 um and left -620.7 ps over 1,443
endpoints, which the second repair could not recover. The middle third is
where the buffers of every north crossing stand, and the legalizer pushed
them out of the new box. Not kept.
