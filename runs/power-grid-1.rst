power-grid-1: static drop of both grids at placement
=====================================================

We estimated the static IR drop of the placed engine (tile_engine-1) and the
placed top (fec-1) with the layout tool's power grid analysis at the SS supply
of 0.63 V, with Liberty power at an input activity of 0.2 and sources on every
block supply pin (M6 at the engine, M7 at the top). Before the clock tree, a
clock gate drives all its registers at once, so the estimate is pessimistic
next to the gates. Sign-off's ir check with the workload's activity is the
measure that counts.

The engine dropped 1.41% (VDD) against its 1% share. The worst 16 pins stood
in the channel of the first south macro pair, near the strip between the tiers,
where the 8 um row segments between the macro keep-outs met only one M5 strap
of each net. Straps every 2.7 um instead of 5.4 um reach every such segment
twice. The top dropped 3.56% against its 2%, first in the channel between the
engine columns, whose rows had no M7 strap above them, then next to the
readout's clock gate. An M7 pair is now aligned to the middle of that channel,
and the top's M5 straps are at 2.7 um as well.

======  ==================  ==================  ================================
Level   Before (VDD / VSS)  After (VDD / VSS)   Worst place after
======  ==================  ==================  ================================
engine  1.41% / 1.10%       0.43% / 0.45%       clock gates at x = 48 um
top     3.56% / 3.45%       2.46% / 2.36%       ``u_readout.u_gate`` (east edge)
======  ==================  ==================  ================================

Placement changes a little with the grid: tile_engine-2 and fec-2 are the
same flows on the new grids. The engine's slack went from +15.0 to +26.5 ps.
The top's worst slack went from -770 to -982 ps (8,744 failing endpoints),
which is within the spread of a design whose one-cycle crossings fail by
hundreds of ps (see fec-1).

Not checked: the drop with the engines' own current at the top (their timing
views carry no power), and the drop after the clock tree, where the clock
gates' load is spread over the tree's buffers.
