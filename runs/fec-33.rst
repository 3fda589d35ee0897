fec-33: unit regions and register copies over several draws, 25 um logic bands
==============================================================================

fec-31 and fec-32 showed that one run cannot judge a placement change on this
top: every RTL or region change gives the placer a new draw, and the units
that no region holds settle elsewhere. fec-33 therefore compares each
configuration over several draws. A draw other than the flow's own comes
from the global placer's seed (``-random_seed`` 2 to 4 in both global
placements), set in a copy of the scripts that is not committed; the thread
count gives no new draw. All runs are on the floorplan of ``dd74fd9`` (25 um
logic bands) with the placement script of fec-30, 4 threads, engine views of
build/flow/tile_engine.

The RTL changes tried, none of which moves a cycle at a port (the bench
passed on each, all eleven runs):

* R1, the answer selects on their quadrant's reset copy (fec-32);
* R3, the west flush data stage copied for the north-west quadrant with the
  north band crossing and for the south-west quadrant;
* C1, gain and target copied once more for each side of the dose unit;
* C2, the sequencer's threshold and iteration limit as copies beside it, as
  its map size already was;
* C3, kernel writes through a stage for each engine row before the engines'
  port stages (a write comes at most every four cycles and never in a frame).

The unit regions tried, besides those of fec-31: the ring crossing's core
side in the north band's middle (``crossing_core``), the sequencer with the
west half of the dose reduction and the east half beside the issue boxes
(``control_west``, ``control_east``), the gain copies of C1 (``gain_west``,
``gain_east``), and each side's answer merge, the west one in the logic band
and the east one beside the readout (``doses_west``, ``doses_east``).

===============================================  =======  =======  =======  =======
Configuration (WNS at SS, ps)                    seed 1   seed 2   seed 3   seed 4
===============================================  =======  =======  =======  =======
Flow of fec-30 alone, RTL ``dd74fd9``            -60.1    -255.3   -67.9
R1, issue boxes, answer strips (fec-32)          -46.1
R1, issue boxes, answer strips of select 2 only  -130.7   -55.6
R1, R3, issue, answer strips, control_west       -117.8
R1, R3, C1 to C3, issue, gain, crossing_core     -165.2   -985.9
R1, R3, C1 to C3, all of the boxes above         -17.3    -60.8    -37.6    -33.1
===============================================  =======  =======  =======  =======

Each draw fails on what its own placement left far apart, and the list moves
with the draw: the ring crossing's configuration registers pulled towards
their loads while their load enable stays in the north band (-117.8 ps), the
reduction's tail in the south band against the sequencer (-985.9 ps, where the
boxes held the gain copies and the crossing but not the reduction), a single
gain bit that missed its box by 235 ps, and the dose lanes' multiply stage
pulled apart between the exposure channel and the field's middle slot
(-55.4 ps in the last row's second draw). Boxes in shared strips and corners
moved whole units (fec-28, fec-29). With every floating unit of the list in a
box, the last row reached -17.3 ps on the flow's own draw (one scan input; no
core path failed) and -33.1 to -60.8 ps on the others, where the remaining
misses were scan inputs, the lanes' multiply stage, the west flush source
(split between the north and south edges) and the flush to the south-east
quadrant's write data.

Figures of the last row, seed 1: TNS -17.3 ps over one endpoint, hold -7.0 ps
before the tree, 185,246 placed cells, accumulate loop +212.6 ps, SLVT 8.4%
of the top's cells and 10.9% of the block with its four engines. While
these runs went on, the logic bands were widened to 45 um on the main line
(fec-route-15), which moved every box and every draw; fec-34 repeats the
comparison there. Equivalence was not run on these netlists, since none was
kept.
