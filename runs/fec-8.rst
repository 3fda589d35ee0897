fec-8: the top with a reset copy for each unit
===============================================

``9b64b06`` gave every core unit, and the map's quadrants, the exposure's
sides and collectors and the dose lanes, a copy of the synchronized reset of
its own, to shorten the reset net that fec-3 showed on many of its worst
paths. The RTL of ``9b64b06`` was read from an export and placed with the
flow of ``ffe0ab2`` and the constraints of ``01efbcc``, as for fec-7 (``make
flow LEVEL=fec B=build/flow/fec-8``, 6 threads). The engines are timed by the
views of tile_engine-6, placed again for this run with the same DEF.

==================================  =================  =================
Figure                              fec-7              fec-8
==================================  =================  =================
Top RTL                             ``13e70b7``        ``9b64b06``
WNS, TNS at SS (ideal clocks)       -332.7, -24,308    -413.6, -22,253
Failing endpoints                   501                509
Failing ports                       1                  2
Hold (not repaired yet)             -7.6 ps            -7.6 ps
Slew violations (DRV report)        16                 11
Placed standard cells               160,682            162,939
Area (cells, taps, macros)          212,254 um2        212,520 um2
SLVT share                          10.8%              12.7%
Accumulate loop slack               +147.4 ps          +204.7 ps
Scan flops, longest chain           29,158, 457        29,182, 458
Floorplan check                     0 failed           0 failed
==================================  =================  =================

TNS fell a little further, but the worst path is back in an exposure side,
from ``granted_bank[4]`` to ``granted_bank[1]`` of ``u_exposure.g_side[1]``
(-413.6 ps), and 21 endpoints of the sequencer still fail by up to 166.8 ps.
Three paths of the ring crossing's configuration miss their one-period bound
by up to 380.2 ps, from ``u_ring_cdc.u_ring_side.shadow_tiles_minus_one`` to
``u_ring_cdc.u_core_side.cfg_tiles_minus_one``. Failing endpoints by unit
(``reports/3_3_place.units``)::

    count   worst (ps)  unit
      174        -85.2  u_map.g_quadrant[*].u_quadrant
       68       -197.8  u_map
       44        -52.4  u_intake.u_area
       42       -118.6  u_exposure.g_side[*].u_side.g_bank[*].u_bank
       38       -413.6  u_exposure.g_side[*].u_side
       29        -83.4  u_exposure.g_collector[*].u_collector
       22        -20.6  u_dose.g_lane[*].u_lane
       21       -166.8  u_sequencer
        3       -380.2  u_ring_cdc.u_core_side
       68 more in 12 units, none worse than -224.1 ps (u_readout)

The failing ports are ``dose_valid`` (-161.7 ps) and ``shot_ready``
(-26.2 ps), each from the second flop of a reset synchronizer
(``u_core_reset_east`` and ``u_core_reset``). Every ``scan_out`` port meets.
The six long slew violations (1.35 ns down to 480 ps), and two more at the
outputs of the same buffers, lie on chain ends with about 3 ns of slack: the
intake's chains to ``scan_out[64]`` and ``scan_out[65]`` and the readout's to
``scan_out[126]``. Those chains live in the port regions along the west and
east edges, so even their nearest flop is far from the scan ports below the
engine array, and setup repair takes out the buffers of such paths. The
other three are over by at most 37 ps.

Sign-off's early run on the DEF (``signoff run signoff/fec.toml --early
build/flow/fec-8/3_3_place.def``) passes lock, placement (taps), exceptions,
constrained and sdc. Not run: the IR estimate, the clock tree and routing. Figures through the engines rest on
their placed, ideal-clock views and are estimates.
