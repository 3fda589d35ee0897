tile_engine-6: the engine with chain ends at its scan ports
============================================================

The engine RTL of ``31907db`` (the same engine sources as ``c850f03``) was
read from an export and placed with the flow of ``ffe0ab2``, whose stitch
ends each chain on its flop nearest the chain's ``scan_out`` pin and starts it
on the one nearest ``scan_in`` (``make abstract LEVEL=tile_engine
B=build/flow/tile_engine-6``, 8 threads, called by the top's build of fec-4).
Its views time the engines in fec-4 and fec-5. The placement was made again
for fec-5, after a change of settings that the engine does not read, and once
more in tile_engine-8; the last two gave the same DEF.

=========================  ===============  ===============
Figure                     tile_engine-4    tile_engine-6
=========================  ===============  ===============
RTL                        ``c850f03``      ``31907db``
WNS at SS (ideal clocks)   +14.2 ps         +27.5 ps
Hold (not repaired)        -8.0 ps          -7.9 ps
Area                       18,664 um2       18,668 um2
DRV report                 clean            clean
Floorplan check            0 failed         0 failed
=========================  ===============  ===============

The stitch is the only change of the flow that the engine sees, and we have
not looked at which paths gained the 13 ps. A first
attempt that also held the engine's ``scan_en`` tree out of setup repair, as
the top does, missed by 23.0 ps from ``scan_en`` into the tile buffers'
registers, since the engine gives ``scan_en`` only half a period. The engine
therefore keeps its tree open to repair. The floorplan check was run on
tile_engine-8's copy of this placement. Not run here: the IR estimate.

The picture of tile_engine-4 still stands for the floorplan.
