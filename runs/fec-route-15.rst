fec-route-15: logic bands of 45 um, port chains, released regions
=================================================================

fec-route-15 widened the logic bands to 45 um and added two changes to the
clock tree stage: the placement's inclusive regions are released before the
tree, and the long port nets get buffer chains of their own
(``flow/fec/cts_ports.tcl``). It ran from the floorplan to the final DEF in
``build/flow/fec-g3`` on the flow of ``dd74fd9`` with those changes, global
route repair switched on and one repair round on the routed database.

Cause
-----

Repair buffers of the placement stood in piles at the edges of the band
regions, since an inclusive region keeps other cells out: 1,548 buffers in
fec-route-14's placement sat within 3 um of the buffer feeding them, most at
x = 189, 297, 405 and 513 um. The scan inputs into the engines ran through
such piles, 80 to 90 um away from their pins and back (scan_in[55]: 20
buffers at x = 397 to 404 um, pin at 484.7 um), and so did ``rst_n`` to its
two synchronizers. Each port net whose loads lie more than 100 um from its
pin now keeps only its port buffer and gets a BUFx6f every 50 um along an L
that clears the macros; 245 nets were rebuilt with 1,557 buffers, and 4
whose every path crosses a macro kept theirs.

=======================================  ===============  ===============
Figure                                   fec-route-14     fec-route-15
=======================================  ===============  ===============
Logic bands                              35 um            45 um
Die (um)                                 689.85 x 494.10  709.83 x 508.41
Placed WNS, TNS at SS                    -62.5, -678      +2.7, 0
Overflow at placement (tracks, total)    64,361           90
Die above what detailed routing fills    3.8% (145%)      0.1% (105%)
After the tree: worst setup at SS        -315.2 ps        -73.5 ps
After the tree: reset recovery           -101.0 ps        +133.5 ps
Detailed route, violations left          896              554
After one repair round                   not run          100
Final setup at SS, hold at FF            -228.7, -19.3    -154.7, +10.4
=======================================  ===============  ===============

After the tree only the north-east engine's scan inputs fail (-73.5 ps),
whose pins stood at the inner end of the east half of the south row; the
pins' order was changed for the next run. Two things went wrong later.
The design repair on the global route's wires buffered 26,918 nets for
length and for edges over the blocks, which no limit asks for, and setup
went from -112.3 to -172.0 ps::

    [INFO RSZ-0037] Found 19008 long wires.
    [INFO RSZ-9972] Found 25040 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 35591 buffers in 26918 nets.

And the west-east crossings of the north band reach their far third through
about 30 small buffers a few um apart, which the routed wires make slower
than the placement's estimate: ``u_map.west_doses[2]`` to ``[130]`` took
797 ps of data path. Repair on the routed wires only resizes (21 cells), so
that path stayed at -145.5 ps, and the hold repair of the round cost the
rest.

The detailed route left 400 of its 554 violations in one spot of the north
band (x 193 to 219, y 443 to 459 um), just above the north-west engine's
corner, where the crossing stages stand densest; the repair round's route
cleared most of them.

What failed or was not checked
------------------------------

The route ended with 100 violations, and setup at SS misses by 154.7 ps;
sign-off was not run on it. The engine was not rebuilt for the changed
stage scripts, whose new parts act only where a level sets them.
