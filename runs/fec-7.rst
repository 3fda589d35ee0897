fec-7: the top after the map, dose and sequencer fixes
=======================================================

Three more long-path fixes reached the top RTL after fec-5: the map's east
flush writes and answers in more crossing stages (``2fe6ce2``), one more
register on the dose update's largest change (``1b75dd2``), and registered
hand-offs of the sequencer (``13e70b7``). The RTL of ``13e70b7`` was read from
an export and placed with the flow of ``ffe0ab2`` and the constraints of
``01efbcc``, as for fec-5 (``make flow LEVEL=fec B=build/flow/fec-7``, 8
threads). The engines are timed by the views of tile_engine-6.

==================================  =================  =================
Figure                              fec-5              fec-7
==================================  =================  =================
Top RTL                             ``5c922e2``        ``13e70b7``
WNS, TNS at SS (ideal clocks)       -326.5, -70,051    -332.7, -24,308
Failing endpoints                   1,325              501
Failing ports                       1                  1
Hold (not repaired yet)             -7.6 ps            -7.6 ps
Slew violations (DRV report)        18                 16
Placed standard cells               163,618            160,682
Area (cells, taps, macros)          212,533 um2        212,254 um2
SLVT share                          16.3%              10.8%
Accumulate loop slack               +150.8 ps          +147.4 ps
Scan flops, longest chain           28,165, 441        29,158, 457
Floorplan check                     0 failed           0 failed
==================================  =================  =================

TNS fell to a third and the failing endpoints to 501. The worst path is new:
from ``u_intake.clear_done`` at the west edge to ``u_sequencer.core_idle``
(-332.7 ps, two endpoints), the register that ``13e70b7`` put after the idle
decision. Failing endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
      110       -122.0  u_map.g_quadrant[*].u_quadrant
       76       -109.3  u_dose.g_lane[*].u_lane
       62       -178.5  u_exposure.g_side[*].u_side
       62       -101.9  u_exposure.g_side[*].u_side.g_bank[*].u_bank
       49       -123.9  u_intake.u_area
       39       -168.2  u_exposure.g_collector[*].u_collector
       39       -147.4  u_map
        2       -332.7  u_sequencer
       62 more in 14 units, none worse than -140 ps

The failing port is ``dose_valid`` (-140.0 ps), from the east reset
synchronizer, as in fec-4 and fec-5. Every ``scan_out`` port meets. Of the 16
slew violations, the long ones lie on paths with time to spare: 1.3 ns and
845 ps on the intake chain's path to ``scan_out[64]`` (2.9 ns of slack), 552
and 453 ps on the path from ``u_map.flush_data_east[7]`` into the next flush
stage (73.6 ps of slack), 406 ps on the readout chain's path to
``scan_out[126]``, and 386 ps at ``rebuffer109792``. The other ten are on the
engines' ``out_data`` nets, by at most 14 ps.

Sign-off's early run on the DEF (``signoff run signoff/fec.toml --early
build/flow/fec-7/3_3_place.def``) passes lock, placement (taps), exceptions,
constrained and sdc. Not run: the IR estimate, the clock tree and routing.
Figures through the engines rest on their placed, ideal-clock views and are
estimates.
