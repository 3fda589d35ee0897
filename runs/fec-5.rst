fec-5: the top after the exposure arbiter's fix
================================================

The exposure arbiter was restructured in ``7ffcf77`` to shorten the paths from
``remote_read`` to ``issue_request`` and on to the banks, which held the worst
miss of fec-3. The top RTL of ``5c922e2`` was read from an export and placed
with the flow of ``ffe0ab2`` and the constraints of ``01efbcc``, the same as
fec-4 (``make flow LEVEL=fec B=build/flow/fec-5``, 8 threads). The engines
are timed by the views of tile_engine-6, whose sources did not change.

==================================  =================  =================
Figure                              fec-4              fec-5
==================================  =================  =================
Top RTL                             ``31907db``        ``5c922e2``
WNS, TNS at SS (ideal clocks)       -477.0, -84,186    -326.5, -70,051
Failing endpoints                   988                1,325
Failing ports                       1                  1
Hold (not repaired yet)             -7.7 ps            -7.6 ps
Slew violations (DRV report)        8                  18
Placed standard cells               156,185            163,618
Area (cells, taps, macros)          211,570 um2        212,533 um2
SLVT share                          14.3%              16.3%
Accumulate loop slack               +185.6 ps          +150.8 ps
Scan flops, longest chain           27,843, 436        28,165, 441
Floorplan check                     0 failed           0 failed
==================================  =================  =================

The worst miss fell by 151 ps. The exposure side is no longer the worst unit,
but more endpoints fail by smaller amounts, most of them in the map quadrants
and the exposure collectors. Failing endpoints by unit
(``reports/3_3_place.units``)::

    count   worst (ps)  unit
      332       -163.6  u_map.g_quadrant[*].u_quadrant
      272       -172.6  u_exposure.g_collector[*].u_collector
      128       -277.7  u_exposure.g_side[*].u_side
      123       -281.5  u_map
      103       -159.9  u_exposure.g_side[*].u_side.g_bank[*].u_bank
       77       -257.5  u_ring_cdc.u_core_side
       62        -67.3  u_dose.g_lane[*].u_lane
       50       -160.7  u_intake.u_area
       39        -47.4  u_map.g_scan[*].u_scan
       38       -217.0  u_readout
       30       -201.2  u_sequencer
       71 more in 11 units; the worst, -326.5 ps, in
          u_map.g_quadrant[*].u_quadrant.u_reader (13)

The failing port is again ``dose_valid`` (-88.2 ps), from the east reset
synchronizer. Every ``scan_out`` port meets. Three of the slew violations are
long: 1.6 ns and 1.4 ns on the ring chain's path to ``scan_out[127]``, which
crosses the block from the ring stop with 3.2 ns of slack, and 656 ps on a
path from ``u_intake.u_flush``. Setup repair had taken the buffers out of
these paths, since they have time to spare. The other 15 are on the engines'
``out_data`` nets, by at most 31 ps. fec-6 repeated this run with a second
electrical repair after legalization, which was not kept.

Sign-off's early run on the DEF (``signoff run signoff/fec.toml --early
build/flow/fec-5/3_3_place.def``) passes lock, placement (taps), exceptions,
constrained and sdc. Not run: the IR estimate, the clock tree and routing.
Figures through the engines rest on their placed, ideal-clock views and are
estimates.
