fec-34: the same comparison on 45 um logic bands
================================================

The main line widened the logic bands to 45 um (fec-route-15), after fec-30's
placement script had landed. fec-34 repeats fec-33's comparison on that
floorplan: the flow of ``0c8b1cb`` as it is, and the RTL changes and unit
regions of fec-33 on top of it, each over several draws of the placer's seed
(set in an uncommitted copy of the scripts; seed 1 is the flow's own draw).
4 threads, engine views of build/flow/tile_engine.

==================================================  ======  ======  ======  ======  ======
Configuration (WNS at SS, ps)                       seed 1  seed 2  seed 3  seed 4  seed 5
==================================================  ======  ======  ======  ======  ======
Flow of ``0c8b1cb`` alone                           +2.0    -164.3  +7.0    +4.6
R1, R3, C2, C3 and the readout copy in two stages   -54.6   -32.0   +11.0   -140.4  -42.4
R1, R3, C1 to C3 and all boxes of fec-33            -80.0   -10.7   +7.7
The same with a box for the east flush stage        +9.0    -244.7
Second row with fec-33's boxes but the gain boxes   -15.8
C2, readout copy, convergence compare registered    -26.1   -83.5
Second row with the convergence compare registered  -90.7   -77.6
==================================================  ======  ======  ======  ======  ======

With the wider bands the flow's own draw meets at placement (+2.0 ps, TNS 0,
164,569 placed cells, SLVT 5.8% of the top's cells and 9.7% of the block,
accumulate loop +246.0 ps, hold -7.7 ps before the tree). No configuration
with changes did better over its draws than the flow alone. The misses of the
flow's bad draws are single long hops of the configuration and status
network: the readout's copy of the map size from the ring crossing to the
east edge (-164.3 ps, 393 um), the west answer's select into the readout
buffer (-66.3 ps), and ``frame_start`` into the DROPPED counter through its
tree (-44 ps). The changes meant for them moved other units in their own
draws: the sequencer's convergence compare (the largest change against the
threshold) failed in most draws with changes (-140.4 ps in the second row's
fourth draw, where the largest change stood in the channel between the
engines), and registering that compare moved the dose reduction instead.

Nothing of fec-33 and fec-34 was kept: the RTL stays at the main line's, and
the unit regions are not committed. The bench passed on each RTL variant
(eleven runs each). The registered compare carried an assertion
(``compare_settled``: largest change and threshold stable in the cycle before
DECIDE). The bench's Verilator build has no ``--assert``; built with it, on a
mutant without settling time the map's ``one_user`` assertion stopped the run
first, so ``compare_settled`` was never seen to fail, and it went with the
variant.
