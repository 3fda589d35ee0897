fec-19: copied selects in the exposure sides, a second setup repair
===================================================================

``0b6444f`` gives each 35-bit slice of an exposure side's issue register and
of its remote FIFO heads copies of the grant and the read pointers, and the
ring crossing's core side a reset copy of its own. The placement step now
repairs setup a second time after legalization and legalizes again
(``repair_after_legalization`` in the top's settings); the floorplan is
fec-18's.

==================================  =================  =================
Figure                              fec-18             fec-19
==================================  =================  =================
Top RTL                             ``36ee232``        ``0b6444f``
WNS, TNS at SS (ideal clocks)       -207.0, -3,033     -305.6, -14,318
Failing endpoints                   96                 130
Hold (not repaired yet)             -7.2 ps            -7.1 ps
==================================  =================  =================

The exposure sides meet but for 11 endpoints (-168.8 ps). The sequencer,
which no region holds, came apart this time: ``phase`` beside the west field,
the dose scan registers in the south band and the status registers in the
north band, so that 89 of its endpoints miss, by up to 305.6 ps
(``sequencer_tiles_minus_one`` to ``phase``). The second repair is worth
keeping: the first ended at -702.0 ps, TNS -38,184, legalization of its
cells took that to about -711, and the second repair on the legal placement
brought it to -305.6 ps and -14,318, moving cells by 9.8 um at most.
