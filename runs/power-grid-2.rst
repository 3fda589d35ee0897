power-grid-2: the top's grid with the engines drawing their current
===================================================================

The top's static drop is now estimated with every load it carries, and its
grid is twice as dense where the densest logic stands. On the same RTL
(``85d930a``, flow ``f80e029``) the placed top drops 1.02% on VDD and 1.29%
on VSS with the new grid (fec-pg-1), against 2.94% and 2.90% with the old one
(fec-pg-0), and global routing finds no more overflow than before.

What the estimate draws
-----------------------

Until now the top's estimate left out the engines, whose timing view carries
no power. ``make ir`` at the engine now writes the engine's power to
``reports/3_3_place.power``, and the top's estimate reads it (``ENGINE_POWER``,
by default from the engine's build folder) and hangs it on each engine
instance. Without that report the top's estimate stops with an error, which
was seen once on a missing file. Sign-off adds each SRAM's locked figure to its
Liberty power: its run of the routed engine gave the nine fakeram_256x128
78.9 mW, 3.8 mW from Liberty and 5 mW added to each. The estimate now counts
them the same way at both levels. The engine's own figures did not move
(the old and the new script both give tile_engine-9 0.85% and 0.74%), because
its worst places are cells, not SRAMs.

All figures below are at SS (0.63 V), with an input activity of 0.2 and
sources on every M7 strap.

=============================  ============  =================================
Load                           Power         Source
=============================  ============  =================================
engine cells                   22.5 mW       tile_engine-9 placed, Liberty
engine SRAMs (9)               79.0 mW       Liberty, plus 5 mW each
engine total                   101.5 mW      ``reports/3_3_place.power``
top cells (fec-pg-1)           291 mW        Liberty
top SRAMs (26) and regfiles    about 350 mW  Liberty, plus 8 mW and 3 mW each
four engines                   406 mW        engine total
top total (fec-pg-1)           1,046 mW      3.3 W/mm\ :sup:`2` over the core
=============================  ============  =================================

With the engines drawing 406 mW, fec-10's worst drop barely moved (2.73% to
2.75% on VDD). The M7 straps are the feed points, and each engine takes its
current from 34 M6 pin straps under about 14 M7 pairs, so its pins see 0.3%
to 0.4%.
The top's worst drop comes from its own logic.

Where the drop came from
------------------------

In fec-10 the worst 120 pins all sat in one cluster of the west outer field,
above exposure bank 3 (x = 40 to 60 um, y = 197 to 210 um). About 1,600
cells there, mostly adders, inverters and buffers, draw 9.5 mW in 300
um\ :sup:`2`. That is 40 W/mm\ :sup:`2` in the worst 10 um square, against
3.3 on average. The next places are the port buffers in the engine bands,
at about 12 W/mm\ :sup:`2`. fec-pg-0 and fec-pg-1 put the same cluster in the
same place (32.5 W/mm\ :sup:`2`).

Between two M7 straps of one net the current crosses six resistances in
series. These are the platform's, which the estimate reads (sheet resistance
in ohms a square, vias in ohms a cut): the M1 and M2 rails (1.268 and 0.832,
18 nm wide, one every 0.54 um), the stack from M2 to M5 (V2 to V4, three,
two and two cuts, about 20 ohms), the M5 strap (0.463, 0.12 um), the V5 bars
(two cuts of 11.8), the M6 strap (0.380, 0.288 um) and the V6 array (8.2 a
cut). For a uniform current density *J* a pitch apart, a strap of resistance
*r* per um that collects from a width *w* and is fed every *L* drops
*J w r L*\ :sup:`2`/8 at its middle, and each via carries *J* times the area
that it serves. With M5 every 2.7 um, M6 every 5.4 um and M7 every 10.8 um
this sums to 2.87% at 32.5 W/mm\ :sup:`2`. The largest parts are the M6 run
to the next M7 strap (0.85%), the V5 bars (0.70%) and the V6 array (0.65%),
since the default V6 array has only six cuts.

The grid
--------

We double the M5 and M7 pairs over the outer fields only, from each edge to
the far side of the field channel (x < 87.75 um and x > 594.26 um, taken
from the map macros). That halves the M5 current per via, the M5 run and the
M6 run. The V6 arrays take a cut pitch of 78 nm both ways, which leaves 46 nm
between cuts against the kit's 45 nm rule and gives 28 cuts under a crossing
instead of six. The rest of the core keeps its pitches, because the engine
bands, the channels and the space over the map macros are where global
routing already overflows.

==========  ====================================  ====================================
Layer       Core                                  Outer fields
==========  ====================================  ====================================
M1, M2      rails 18 nm, every 0.54 um            same
M5          pairs of 0.12 um, every 2.7 um        every 1.35 um
M6          pairs of 0.288 um, every 5.4 um       same
M7          pairs of 0.544 um, every 10.8 um      every 5.4 um
V6          28 cuts at 78 nm                      same
==========  ====================================  ====================================

The same sum gives, for the field grid, 0.94% at 32.5 W/mm\ :sup:`2` and
1.16% at 40, and 0.90% for the core grid at the bands' 12.4 W/mm\ :sup:`2`.
The estimate agrees within a tenth of a percent (table below). The pairs
take 23% of M5 and 22% of M7 over the fields, against 12% and 11% elsewhere.

Trials and placed runs
----------------------

Each trial took the placed database of fec-10 in a scratch session of the
router, removed its grid (``pdngen -ripup``), built the trial grid, estimated
the drop as ``flow/ir_estimate.tcl`` does and ran a global route without a
clock tree (M2 to M7, every layer derated by 0.25, congestion allowed). The
scratch scripts were not kept in the repository. Overflow is
the sum of the router's congestion column in tracks. Every trial has the V6
cut pitch except the first.

===========================================  ===========  ===========  ========
Grid                                         VDD          VSS          Overflow
===========================================  ===========  ===========  ========
committed grid                               2.75%        2.47%        --
V6 cut pitch 78 nm                           2.47%        2.23%        140,304
M5 every 1.35 um                             1.60%        1.59%        --
M5 pairs 0.216 um wide                       1.92%        1.65%        186,520
M6 every 2.7 um                              1.96%        1.74%        --
M7 every 5.4 um                              2.06%        1.93%        162,418
M5 0.216 um and M7 5.4 um                    1.52%        1.35%        210,985
M5 1.35 um and M7 5.4 um                     1.16%        1.28%        254,125
M5 0.216 um every 1.8 um and M7 5.4 um       0.99%        1.07%        281,118
outer fields: M5 1.35 um only                1.60%        1.59%        --
outer fields: M7 5.4 um only                 2.06%        1.93%        --
outer fields: M5 1.35 um and M7 5.4 um       1.16%        1.36%        149,615
===========================================  ===========  ===========  ========

Denser straps over the whole core cost the router dearly, and most of the
extra overflow came on M3, where the via stacks to M5 stand, and on M5 and
M7 themselves. The field grid gives the drop of the uniform grid with M5 at
1.35 um and M7 at 5.4 um, for a tenth of its extra overflow.

The placed runs read the RTL of ``85d930a`` with flow ``f80e029`` and the
engine views of tile_engine-9, 3 threads, the grid being the only difference.
The global route is the same session as in the trials.

==============================  ===================  ===================
Figure                          fec-pg-0 (old grid)  fec-pg-1 (new grid)
==============================  ===================  ===================
drop VDD, worst place           2.94%, (40, 200)     1.02%, (40, 200)
drop VSS, worst place           2.90%, (40, 200)     1.29%, (500, 380)
engine supply pins (VDD, VSS)   0.37%, 0.42%         0.30%, 0.34%
WNS, TNS (ps)                   -228.8, -16,404      -195.6, -11,895
accumulate loop slack           193.5 ps             190.5 ps
overflow (tracks)               143,168              140,061
die above 100%                  4.9%                 5.1%
tightest place                  157% at (205, 233)   153% at (27, 180)
==============================  ===================  ===================

Counted by region over the router's congestion report, the overflow over
the outer fields rose from 2,301 to 4,897 tracks, mostly over the regfiles
at the west edge, and fell slightly in the rest of the die (105,775 to
104,855 tracks in the bands, channels and array). The worst drop on VSS in
fec-pg-1 is now in the east engine band, beside the north-east engine's
edge, where the port buffers draw about 12 W/mm\ :sup:`2` under the core
grid. The band keeps its pitches so that its M5 tracks stay free for the
engine ports.

With tile_engine-9's 0.85% and 0.74% the summed check passes at 1.87% on
VDD and 2.03% on VSS. It ran as ``make check-ir-sum`` with ``TOP_SOURCE``
at fec-pg-1 and ``ENGINE_SOURCE`` at a copy of tile_engine-9's placed
database that had run the new estimate.

Not checked
-----------

Sign-off's ir check has not run on the top, whose workload and power need a
routed top. The top has no clock tree yet, so each clock gate still carries
its registers' clock power at one place. The V6 cut pitch is proven by no
DRC run of the top; sign-off's drc check will be the first. The back end's
route stage was not run on fec-pg-1 (it stops on congestion at the top, see
fec-route-1), so the overflow figures come from the global route above,
without a tree or repair.
