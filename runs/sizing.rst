Sizing: cells at synthesis and the lane count
=============================================

The plan estimated 70,000 cells for each engine and 38,000 for the top's own
logic, and sign-off fits about 110,000 synthesized cells in one level on
ASAP7. The sizing parameter ``LANES`` (FFT lanes per engine) is planned at 2
and accepted from 1 to 2. Synthesis counts below are at the SS corner,
before scan and placement.

===========  ==============  ================  ===========  ===========  ==============
Level        RTL commit      Run               Cells        Registers    Plan
===========  ==============  ================  ===========  ===========  ==============
tile_engine  ``00c3ccd``     tile_engine-1     34,158       7,340        about 70,000
fec          ``c5e5d40``     fec-1             111,445      26,342       38,000 own logic
tile_engine  ``c850f03``     tile_engine-4     34,670       7,340        about 70,000
fec          ``c850f03``     fec-3             87,612       27,849       38,000 own logic
===========  ==============  ================  ===========  ===========  ==============

The first two rows are the first synthesis of each level. The top's count
includes its map, exposure and dose logic, but not the engines, which it reads
as a black box. The restructured datapath of ``881699d`` (crossing stages
between the macro fields and gated wide registers) brought the top from
111,445 to 87,612 cells, under the 110,000 that sign-off fits.

We keep ``LANES = 2``. The engine at 34,670 cells is half of the planned
70,000, so nothing forces the parameter down, and 2 is the value nearest the
plan. The engine RTL builds only two lanes (an assertion in ``tile_engine``
stops a build with another value), and one lane would make each engine still
smaller while doubling the tile passes to about 70,000 cycles an iteration,
against the specification's 42,000.
