fec-28: boxes for the map answers, the exposure issue stages and the crossing ends
==================================================================================

fec-28 tried placement regions of a new kind, unit regions, for registers
that no floorplan region holds (see fec-31 for the mechanism). Ten boxes on
the RTL and floorplan of ``dd74fd9``, with the placement script of that
commit:

* the answer select and answer registers of each map quadrant, in the whole
  strip between the quadrant's macros and the core edge (66 x 21 um);
* in each corner between a field and the engine array (23 x 51 um), the
  remote request of the collector beside it and the remote entries of the
  exposure side that the band's other crossing reaches;
* the issue stage of each exposure side (the four-way request select, its
  selects and the grant state) in a 23 x 30 um box of the logic band next to
  the field's middle slot.

==================================  =================  =================
Figure                              fec-a0             fec-28
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -87.6, -543        -461.5, -45,322
Failing endpoints                   20                 778
Placed standard cells               174,422            189,895
Accumulate loop slack               +206.9 ps          +159.9 ps
==================================  =================  =================

The issue paths met, but the boxes pushed out the units that had shared
their space. The strips beside the macros are where each quadrant's read and
write registers meet, so the south-east quadrant's read registers went to the
middle of the south band (``read_data[607]`` at 332, 26 um, -251.5 ps) and the
north-west quadrant's write data to the die's north-west corner, where
``flush_data_1``, now in the south band, could not reach it (-461.5 ps). The
south-east corner box drew the south-east collector's head and FIFO pointers
into the south band (``write_pointer[4]`` to itself at 342, 127 um, -444.7 ps).
The south-east answer select, now at the south edge, took its reset from the
map's copy in the west field (-244.2 ps). Not kept; the bench and equivalence
were not run (no RTL change).
