fec-30: repair buffers keep their place inside a region's box
=============================================================

The head's placement on this machine (``make flow LEVEL=fec``, 8 threads, RTL
``dd74fd9``, engine views of build/flow/tile_engine; rerun as fec-a0 with the
same result) missed by 87.6 ps. Among its worst paths were two plain hops
between the north band's thirds, each a single register to register wire of
250 to 320 um, which should cost about 100 ps. They took over 600 ps:

==============================================  ========  ========  ======  =========
Path (fec-a0)                                   Slack     Distance  Length  ps a mm
==============================================  ========  ========  ======  =========
``west_doses[85]`` to ``west_doses[213]``       -42.7     263 um    399 um  1,618
``flush_data_east[191]`` to ``_east_2[191]``    -42.2     316 um    380 um  1,747
==============================================  ========  ========  ======  =========

Every buffer on them stood just outside a band box (x = 179.1, 287.1 to
289.5, 379.9, 393.3 and 502.7 um, against box edges at 179.2, 287.1, 394.9
and 502.7 um), so the wire ran west from the start register, back east past
the end register and back again::

    u_map.west_doses[85]$_DFF_P_/QN   SDFHx1_ASAP7_75t_L   227.6  442.5  band_north_west
    _111639_/A                        INVx1_ASAP7_75t_L    179.1  440.9
    load_slew96757/A                  BUFx4_ASAP7_75t_R    289.4  440.9
    ...
    rebuffer126614/A                  BUFx2_ASAP7_75t_R    503.2  437.9
    u_map.west_doses[213]$_DFF_P_/D   SDFHx1_ASAP7_75t_L   483.4  436.1  band_north_east

The cause was the placement script: after each repair a band region let go of
every new cell, and the legalizer, which keeps every cell that is not a member
out of a region's box, then pushed the buffers that the repair had put inside
a band to its edges. A box rejects only cells outside its region, so the fix
in ``flow/place.tcl`` turns it round: after each step every new cell that
stands inside a region's box joins that region, and every new cell outside
leaves the region it was put in (which still keeps buffers from being pulled
into a box, the fault that fec-14 showed). The floorplan and the global placement are
untouched, so fec-30 ran from fec-a0's own initial placement and scan stitch
and placed every register exactly where fec-a0 did (4 threads).

==================================  =================  =================
Figure                              fec-a0             fec-30
==================================  =================  =================
Top RTL                             ``dd74fd9``        ``dd74fd9``
WNS, TNS at SS (ideal clocks)       -87.6, -543        -60.1, -199
Failing endpoints                   20                 7
First setup repair ends at          -95.8              -38.1
Hold (not repaired yet)             -7.2               -7.2
Slew violations (DRV report)        9                  4
Placed standard cells               174,422            174,422
SLVT share of the top's cells       9.2%               9.2%
Accumulate loop slack               +206.9 ps          +208.4 ps
==================================  =================  =================

Both band hops and the exposure cross stage meet now. What is left is the
placement of units that no region holds: the west exposure side's issue
request at the south band (-60.1 ps from its select and -43.8 ps from a remote
entry at 329, 48 um), a north-west collector's remote request in the south
band (-37.3 ps to its crossing stage in the north band), and the south-east
quadrant's answer select in the north-east field (-34.1 ps). Legalization
still costs time: the first repair ended at -38.1 ps, the legal placement
stood at -80.4 ps, and the repair after it reached -55.3 ps but was taken
back, because timed in full its TNS had grown from -703 to -1,604 ps. The
closing pass on the ends within reach left -60.1 ps.

The engine runs the same script. Built in its own folder with it
(``make flow LEVEL=tile_engine B=build/flow/tile_engine-a THREADS=6``), it has
no region, its placed slack stays at +10.01 ps (hold -7.93 ps, TNS 0) and its
placed DEF equals that of build/flow/tile_engine line for line.

Not run: the clock tree, routing, equivalence (the netlist is unchanged) and
the bench (no RTL change). Figures through the engines rest on their views.
