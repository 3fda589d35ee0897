fec-9: the top after the configuration copies and the exposure idle fix
=========================================================================

Two more changes reached the top RTL after fec-8: registered copies of the
map size, gain and target and a kernel write stage for each engine
(``2673542``), and registered request and credit flags in the exposure's
idle tree (``90c96f2``). The RTL of ``90c96f2`` was read from an export and
placed with the flow of ``ffe0ab2`` and the constraints of ``01efbcc``
(``make flow LEVEL=fec B=build/flow/fec-9``, 6 threads), with the engines
timed by the views of tile_engine-6.

==================================  =================  =================
Figure                              fec-8              fec-9
==================================  =================  =================
Top RTL                             ``9b64b06``        ``90c96f2``
WNS, TNS at SS (ideal clocks)       -413.6, -22,253    -535.1, -33,138
Failing endpoints                   509                707
Failing ports                       2                  1
Hold (not repaired yet)             -7.6 ps            -7.7 ps
Slew violations (DRV report)        11                 30
Placed standard cells               162,939            162,311
Area (cells, taps, macros)          212,520 um2        212,344 um2
SLVT share                          12.7%              10.8%
Accumulate loop slack               +204.7 ps          +164.2 ps
Scan flops, longest chain           29,182, 458        29,336, 460
Floorplan check                     0 failed           0 failed
==================================  =================  =================

The worst path is a scan input: from ``scan_in[64]`` on the south edge to the
first flop of the intake's chain (``u_intake.overflow_mask[9]``, -535.1 ps),
which lies in the intake's port region on the west edge. The layout's SDC
leaves ``scan_en`` free and gives the core scan inputs 185 ps at the core
clock, so this path is timed at 740.7 ps although its flop samples ``SI``
only while shifting at 10 ns. Without it the worst miss is -231.4 ps in an
exposure side. Failing endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
      207       -122.0  u_map.g_quadrant[*].u_quadrant
      126       -144.1  u_exposure.g_side[*].u_side.g_bank[*].u_bank
      117       -231.4  u_exposure.g_side[*].u_side
       63       -126.0  u_dose.g_lane[*].u_lane
       55       -115.7  u_intake.u_area
       41       -154.6  u_map
       34       -178.9  u_dose
       23       -189.2  u_exposure.g_collector[*].u_collector
       19       -138.7  u_intake.u_flush
        1       -535.1  u_intake
       21 more in 7 units, none worse than -137.8 ps

The one failing port is ``dose_valid`` (-29.0 ps), from the east reset
synchronizer. Every ``scan_out`` port meets. The worst slew violations are
678 and 409 ps on the ``scan_in[64]`` path above and 403 ps at
``load_slew93678``; the other 27 are over by at most 48 ps, most of them on
the engines' ``out_data`` nets.

What failed or was not checked
------------------------------

Setup misses by 535 ps on the scan input above and by 231 ps without it. A
shift-rate budget for the core ``scan_in`` ports in the layout's SDC, as
``scan_en`` and ``scan_out`` have, or an intake chain that starts near its
port, is still to be done. Sign-off's early run on the DEF (``signoff run
signoff/fec.toml --early build/flow/fec-9/3_3_place.def``) passes lock,
placement (taps), exceptions, constrained and sdc. Not run: the IR estimate,
the clock tree and routing. Figures through the engines rest on their placed,
ideal-clock views and are estimates.
