fec-29: more unit boxes on top of fec-28
========================================

fec-29 added four boxes to those of fec-28: the ring crossing's core side with
the status registers and the single gain and target copy in the north band's
middle (90 x 16 um), the sequencer with the west half of the dose reduction
beside the west issue box, the east half of the reduction beside the east one,
and the east side's answer merge (``side_doses[255:128]``) next to the readout.
RTL ``dd74fd9``, flow of fec-28.

==================================  =================  =================
Figure                              fec-28             fec-29
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -461.5, -45,322    -946.4, -94,645
Failing endpoints                   778                759
Accumulate loop slack               +159.9 ps          +55.2 ps
==================================  =================  =================

The south-east collector's entry stages now stood apart in the south band
(``first_column`` to ``split_end``, -946.4 ps), the east flush stage could not
reach the south-east quadrant's write data, which had left its strip
(-504.3 ps), and the single gain copy missed the lanes by 390.9 ps. The fences
of fec-28 and fec-29 show that a box in a shared strip or corner moves the
units around it more than it helps its own registers. Not kept.
