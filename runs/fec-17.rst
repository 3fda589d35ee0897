fec-17: chain ends beside the scan ports
========================================

The core ``scan_out`` ports still carry a seven-cycle exception in mission
mode. Timed at one cycle on fec-16, 105 of 127 of them fail, by up to 822.6
ps, because repair never buffered them for one cycle. fec-17 tries to end and
start every chain on the flops nearest its ports, taken from any part of the
block, and keeps released only those new cells that stand outside their
region (RTL ``36ee232``).

==================================  =================  =================
Figure                              fec-16             fec-17
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -176.3, -11,045    -385.6, -16,932
Failing endpoints                   344                289
Longest chain                       461                463
==================================  =================  =================

The chains' first hops now run from the south edge into their parts, up to
460 um, and timing-driven placement, which sees the scan nets, pulled
mission logic towards them: a collector's entry stage moved into the south
band (-385.6 ps) and a scan hop from the exposure's FIFO to the map's scan
(-100.4 ps) appeared. Not kept: the stitch is back to fec-16's, and the
scan_out exception stays pending. Stitching after the final placement, so
that the scan nets pull nothing, is the next thing to try.
