fec-11: regions for the exposure sides in the middle of their fields
=====================================================================

In fec-10 the registers of each exposure side were spread over both fields:
the west side's ``bank_request`` sat at x = 506 um, 430 um from the banks it
feeds, because its remote FIFO and the crossing stages had no place of their
own. ``85d930a`` gives each crossing's stages a block of their own
(``u_exposure.g_cross[e]``), so that they can be named, and copies the tile
indices for each quadrant and collector. This run placed that RTL with
regions: each side's arbiter, its two collectors and the map's stages for
that side in a box of 111 x 120 um at the middle of its field, and the
crossing stages in thirds of the north and south bands
(``make flow LEVEL=fec B=build/flow/fec-11``, 5 threads, engine views of
tile_engine-6 copied into the run folder).

==================================  =================  =================
Figure                              fec-10             fec-11
==================================  =================  =================
Top RTL                             ``4a93436``        ``85d930a``
WNS, TNS at SS (ideal clocks)       -226.1, -14,011    -743.6, -44,320
Failing endpoints                   321                627
Placed standard cells               159,484            183,099
==================================  =================  =================

Setup repair ended at -215.2 ps, but legalization then moved cells by up to
449 um (2.9 um on average, against 0.9 in fec-10) and left -743.6 ps. The
repairs put every buffer they make into the group of the cell they work on,
so a buffer meant for a wire out of a region was pulled back into it: the
side's ``lane_pixels`` to the dose lanes (-574.2 ps) and ``rst_n`` to the
east synchronizer (-462.7 ps) lost their buffering this way. The sequencer,
no longer held near the side arbiters, went to the south band (-743.6 ps from
the intake's ``clear_done``). Not kept; fec-12 tries the same regions with
the new cells let go.
