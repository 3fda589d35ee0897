fec-route-17: the route clean
=============================

fec-route-17 ran the flow of ``0c8b1cb`` from the floorplan to the GDS in
``build/flow/fec-g5`` (``make finish LEVEL=fec B=build/flow/fec-g5
THREADS=4``, synthesis of the HEAD run reused; GDS with the engine's files
held). Against fec-route-16 the back-to-back macro columns of each field
stand 1.08 um apart, and the engines get a halo of 2 um in the power grid.

Cause
-----

All 100 violations of fec-route-16 and the 3,504 that its router did not
count came from fixed objects: the abutting columns' obstructions on M1 to
M4, their supply pins on M4 against the neighbour's obstruction, and the
core's M6 straps, which ended 35 nm from the east engines' M6 obstruction.

=====================================  ================  ================
Figure (SS setup, FF hold, ps)         fec-route-16      fec-route-17
=====================================  ================  ================
Die (um)                               709.83 x 508.41   711.99 x 510.03
Placed WNS, TNS                        -78.9, -359       +2.0, 0
Global route, before / after repair    -71.0 / +0.7      -61.0 / -53.0
Routed and extracted (flow)            +6.5 / +10.5      -23.1 / +11.4
Routing violations, router's count     100 (+3,504)      0
Sign-off, mission mode at SS           -17.6 (ports)     -41.8
Hold buffers, all stages               16,627            20,467
=====================================  ================  ================

The router now ends with no violation, and the check after the repair round
finds none. Setup differs from fec-route-16 with the placement's draw (four
threads here): one register of the north band's readout crossing,
``u_map.west_doses[249]``, reaches the eight readout buffers at the east edge
too late, -23.1 ps in the flow and -41.8 ps at sign-off's SS corner
(``build/signoff/g2_2``, mission mode), where the flow's figure was 18.7 ps
too kind::

    Startpoint: u_map.west_doses[249]$_DFF_P_   Endpoint: u_readout.buffer[1][121]$_DFFE_PP_   -0.0418 slack (VIOLATED)

Sign-off found no hold, slew, capacitance or fanout violation at SS and
nothing at TT in the mission mode.

What failed or was not checked
------------------------------

Setup misses; fec-route-18 repairs it on this route. Sign-off's FF corner,
the shift mode and the clocks check of this layout were left unread when the
run was given up for fec-route-18.
