fec-4: scan chain ends and the scan enable's tree
===================================================

In fec-3, 40 ports failed, almost all of them ``scan_out``, and 120 slew
violations sat on the ``scan_en`` nets. The top RTL of ``31907db`` (the same
top as fec-3 apart from assertions) was read from an export in the build
folder and placed with the flow of ``ffe0ab2`` and the constraints of
``01efbcc`` (``make flow LEVEL=fec B=build/flow/fec-4``, 8 threads). The
engines are timed by the views of tile_engine-6, which is the engine of the
same export placed with the same flow.

Causes and fixes
----------------

The stitch ran each chain through its part of the block in lanes and ended it
wherever the last lane stopped, so a chain in the intake could end at the
west edge, far from its port on the south edge. Setup repair then strung 20
buffers along that path (``scan_out[65]``, -594.5 ps). Each chain now ends on
the flop of its part nearest its ``scan_out`` pin and starts on the one
nearest ``scan_in``.

The electrical repair gives ``scan_en`` a tree, but setup repair then pulled
it apart, since it removes and inserts buffers all over the netlist (25,669
removed and 26,409 inserted in fec-3), and left long unbuffered branches with
slews of 3.3 ns. At the top the tree is now held untouched through setup
repair (3,368 buffers on 3,369 nets in this run). Its paths have the shift
rate's 13 cycles, so repair has nothing to gain there. The engine times
``scan_en`` at half a period, so it keeps the old behaviour: a trial that held
the engine's tree too missed by 23 ps on ``scan_en`` to the tile buffers.

With these two fixes alone, a first pass still had 22 failing ``scan_out``
ports, by at most 51.3 ps: the engines' chains of the north row, whose port
edges lie 250 to 430 um from the south edge, and two chains in the north map
field. A scan output is read only during shift, so the top's constraints now
give the core chains' ``scan_out`` ports seven core cycles in mission mode.
After a capture edge the tester raises ``scan_en``, which has 9.6 ns to settle
before the first shift edge, and it strobes ``scan_out`` up to 4 ns (the shift
budget) before that edge, which leaves at least 5.6 ns. Seven cycles (5.18 ns)
plus the 185 ps port delay fit inside that. The shift mode still times these
ports at 10 ns without the exception.

Results
-------

====================================  ==================  ==================
Figure                                fec-3               fec-4
====================================  ==================  ==================
Top RTL                               ``c850f03``         ``31907db``
WNS, TNS at SS (ideal clocks)         -594.6, -151,611    -477.0, -84,186
Failing endpoints                     1,269               988
Failing ports                         40                  1
Hold (not repaired yet)               -7.7 ps             -7.7 ps
Slew violations (DRV report)          120                 8
Placed standard cells                 158,287             156,185
Area (cells, taps, macros)            211,765 um2         211,570 um2
SLVT share                            14.9%               14.3%
Accumulate loop slack                 +177.5 ps           +185.6 ps
Floorplan check                       0 failed            0 failed
====================================  ==================  ==================

Every ``scan_out`` port now meets, with at least 3.59 ns to spare under the
exception. The one failing port is ``dose_valid`` (-144.3 ps), whose path
starts at the east reset synchronizer's second flop (``u_core_reset_east``),
which forces it low during reset. The eight slew violations are on engine
output nets (``out_data``), by at most 14 ps. The scan flops (27,843) sit on
64 top chains of at most 436 flops, the intake chain at 436.

Failing endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
      280       -147.6  u_map.g_quadrant[*].u_quadrant
      245       -477.0  u_exposure.g_side[*].u_side
      117       -257.6  u_exposure.g_side[*].u_side.g_bank[*].u_bank
      107       -444.7  u_map
       85       -314.4  u_ring_cdc.u_core_side
       40        -67.8  u_intake.u_area
       28       -180.8  u_exposure.g_collector[*].u_collector
       26        -33.9  u_dose.g_lane[*].u_lane
       60 more in 12 units, none worse than -151 ps

Sign-off's early run on the DEF (``signoff run signoff/fec.toml --early
build/flow/fec-4/3_3_place.def``) passes lock, placement (taps), exceptions,
constrained and sdc, with the new multicycle in the mission mode.

What failed or was not checked
------------------------------

Setup misses by 477 ps, mostly across the exposure sides and the map. The
``u_ring_cdc.u_core_side`` endpoints (85, -314.4 ps) failed only 24 in fec-3,
by -174.2 ps, and have not been looked at. Hold is not repaired before the
clock tree. The multicycle on ``scan_out`` rests on the shift protocol above,
which no bench checks yet. Not run: the IR estimate, the clock tree and
routing. Figures through the engines rest on their placed, ideal-clock views
and are estimates.

.. image:: fec-4.png
