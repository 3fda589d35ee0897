fec-13: field regions over the whole height
===========================================

fec-13 widens the field regions of fec-12 to the full height of each field and
adds the dose lanes to them (RTL ``85d930a``, released repair cells as in
fec-12).

==================================  =================  =================
Figure                              fec-12             fec-13
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -1,236.2, -121,822 -10,511.9, -49.6 M
Failing endpoints                   1,656              26,614
Legalization, mean and largest      6.6, 117.3 um      52.4, 398.5 um
==================================  =================  =================

Legalization moved cells by 52 um on average. A count of the cells inside
each region box on the fec-11 database explains it: beside its members a box
held about as many other cells as it has taps (1,916 in the west field box),
so the legalizer keeps every other cell out of a region, inclusive or not.
The map quadrants' gates, which are no members, were pushed out of the
fields. From here on a region holds only registers whose logic is
their own, in boxes where nothing else needs to stand. Not kept.
