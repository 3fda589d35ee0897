fec-route-16: timing repaired on the global route, the route nearly clean
=========================================================================

fec-route-16 ran the flow of ``ea9062b`` (with the hook of ``95d1039``) from
the floorplan to the GDS in ``build/flow/fec-g4``, on the placement flow of
``323c524``, in which repair buffers inside a region's box join the region
(``make finish LEVEL=fec B=build/flow/fec-g4 THREADS=8``, synthesis reused;
the GDS with the engine's files held). Against fec-route-15 the global route
repairs setup and hold without the design repair, the upper engines' scan
pins stand at the outer ends of the south row, and the router's finishing
hook runs after the repair round.

======================================  ================  ================
Figure (SS setup, FF hold, ps)          fec-route-15      fec-route-16
======================================  ================  ================
Placed WNS, TNS                         +2.7, 0           -78.9, -359
After the tree                          -73.5             -42.4
Global route, before its repair         -112.3 / -18.3    -71.0 / -24.5
Global route, after its repair          -172.0 / +4.9     +0.7 / +10.0
After the repair round (extracted)      -154.7 / +10.4    +7.1 / +10.5
Final, flow's extraction                -154.7 / +10.4    +6.5 / +10.5
Routing violations at the end           100               100
Hold buffers, all stages                18,446            16,627
======================================  ================  ================

Without the design repair the global route's own timing repair closes setup
(13 endpoints to none), and the repair round on the extracted wires keeps it.
The detailed route ends at 100 violations that do not move, and the router's
finishing step leaves 0 markers of its own. All 100 lie between fixed objects::

    Metal Spacing | net:VDD inst:u_engine_se | (522.7740, 67.7130) - (522.8090, 68.0010) on Layer M6
    Metal Spacing | inst:...g_macro[1].u_sram.u_macro inst:...g_macro[3].u_sram.u_macro | (121.0000, 39.1680) - (121.0140, 123.1680) on Layer M1

The back-to-back macro columns of each field abut, so their obstructions
break the M1 to M4 spacing (32) and their supply pins on M4 break it against
the neighbour's obstruction (3,504, which the router does not count), and
the core's M6 straps end 35 nm from the east engines' M6 obstruction (68).
fec-route-17 separates the columns and gives the engines a halo in the grid.

Sign-off's slack, electrical, clocks and routing checks were started on this
layout (``build/signoff/g2_1``). Its SS timing of the mission mode came out
before the run was killed for memory, with five setup misses on input ports
(shot_data to the skid buffer, -17.6 ps at worst, and dose_ready, -7.8 ps) and
no hold, slew, capacitance or fanout violation at SS::

    Startpoint: shot_data[24] (input port clocked by clk)   Endpoint: u_intake.u_skid.port_data[24]$_DFFE_PP_   -0.0176 slack (VIOLATED)

What failed or was not checked
------------------------------

The sign-off run ended without a report (its process was killed when the
machine ran out of memory), so the fast and typical corners, the shift mode,
the clocks and the routing check were not judged on this layout.
