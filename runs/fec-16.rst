fec-16: band regions, synchronizers at their edges, new buffers let go
=======================================================================

fec-16 places RTL ``36ee232`` with the band regions of fec-14, the core
reset synchronizer in the west port region beside ``shot_ready`` and the east
one in the east port region beside ``dose_valid``. Before each legalization
the new cells that the repairs put into a band region's group leave it, and
so do new buffers in a port region's group, so that a buffer stays on the
wire it was made for. The flow is that of ``ba19042``
(``make flow LEVEL=fec B=build/flow/fec-16``, 5 threads, engine views of
tile_engine-6).

==================================  =================  =================
Figure                              fec-10             fec-16
==================================  =================  =================
Top RTL                             ``4a93436``        ``36ee232``
WNS, TNS at SS (ideal clocks)       -226.1, -14,011    -176.3, -11,045
Failing endpoints                   321                344
Failing ports                       1                  0
Hold (not repaired yet)             -7.7 ps            -7.6 ps
Slew violations (DRV report)        6                  28
Placed standard cells               159,484            174,259
Area (cells, taps, macros)          212,207 um2        213,455 um2
SLVT share                          12.2%              9.8%
Accumulate loop slack               +193.4 ps          +202.8 ps
Scan flops, longest chain           29,337, 460        29,409, 461
Floorplan check                     0 failed           0 failed
==================================  =================  =================

``dose_valid`` and both synchronizers' recovery paths meet. The exposure
sides miss by at most 106.3 ps, against 226.1 in fec-10. Setup repair ended
at -137.0 ps over 52 endpoints, and legalization then left -176.3 ps over
344. The worst paths (``reports/3_3_place.units``)::

    count   worst (ps)  unit
       94       -141.7  u_intake.u_area
       53       -176.3  u_map
       37       -144.6  u_intake.u_flush
       34       -143.9  u_exposure.g_collector[*].u_collector
       34       -106.3  u_exposure.g_side[*].u_side

The worst, ``west_doses`` from the north band's west third to its east third
(-176.3 ps over 248 um), and the map's east flush stages (-133.6 ps) are bare
wires: the north band's regions were only 18.7 um tall under the ring stop's
region, so released buffers had nowhere near to go. The intake's gates are
pushed out of its 32 um strip by the legalizer (the area multiply, -141.7
ps). fec-18 narrows the ring stop's region and holds only the intake's skid
buffer at the edge.

What failed or was not checked
------------------------------

Setup misses by 176 ps. Hold is not repaired before the clock tree. Not run:
sign-off's early checks, the IR estimate, the clock tree and routing. Figures
through the engines rest on their placed, ideal-clock views and are
estimates.
