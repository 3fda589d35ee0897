fec-route-14: logic bands of 35 um
==================================

fec-route-13 showed that global route overflows at the top's placement
already, whatever the clock tree adds, so fec-route-14 widened the logic
bands between the inner macro columns and the engines from 25 to 35 um and
ran the whole flow from the floorplan on, with fec-route-13's tree (build
``build/flow/fec-g2``, ``engine_band 35.0``, flow of ``dd74fd9`` with
``d21d563``'s tree, synthesis of the HEAD run reused).

Cause
-----

The overflow sits in the bands, in two hot spots a side: y 60 to 120 um
beside the lower engine and y 360 to 420 um beside the upper one, and it is
vertical (M3, M5 and M7). Those are the heights of each engine's 64
``pixel_data`` pins, and there each quadrant's 256-bit write data register
meets the read data of its four SRAMs: every bit goes to four ``wd_in``
pins, 86 um apart in the inner column and across both columns, and comes
back from four ``rd_out`` pins. About 2,000 nets cross a horizontal cut of
the 25 um band there against about 1,200 usable vertical tracks.

=====================================  ==============  ==============
Figure                                 25 um bands     35 um bands
=====================================  ==============  ==============
Die (um)                               669.60 x 479.52 689.85 x 494.10
Placed WNS at SS                       -87.6 ps        -62.5 ps
Overflow at placement (tracks, total)  not read        64,361
Die above what detailed routing fills  6% (187%)       3.8% (145%)
Detailed route, violations left        118,134         896
=====================================  ==============  ==============

The 25 um figures are those of the HEAD run (fec-route-13's placement;
its detailed route ran with the old tree). With 35 um bands the detailed
route ends in four rounds with 896 violations, 85% of them on M5 and M6 over
the inner map macros' pin edges at the two hot spots, where the router
reports that they do not move::

    [WARNING DRT-9910] 896 violations are left after 4 rounds; this call does not close the route.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

After extraction setup missed by 228.7 ps on the scan inputs into the
engines and hold by 19.3 ps on scan inputs, and the reset recovery by
77.6 ps.

What failed or was not checked
------------------------------

The route is not clean and was not signed off; fec-route-15 widens the
bands to 45 um. A layer adjustment of 0.10 on M4 to M7 cut the reported
overflow to 4,054 but raised the share of the die above what detailed
routing fills to 5.6%, so it was not kept.
