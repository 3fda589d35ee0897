fec-10: the top with the intake's clear registered
===================================================

``4a93436`` registers the intake's ``clear_done`` before it joins the
sequencer's ``core_idle``, the worst path of fec-7. The RTL of ``4a93436`` was
read from an export and placed with the flow of ``ffe0ab2`` and the
constraints of ``01efbcc`` (``make flow LEVEL=fec B=build/flow/fec-10``, 6
threads), with the engines timed by the views of tile_engine-6. It is the
latest top run.

==================================  =================  =================
Figure                              fec-9              fec-10
==================================  =================  =================
Top RTL                             ``90c96f2``        ``4a93436``
WNS, TNS at SS (ideal clocks)       -535.1, -33,138    -226.1, -14,011
Failing endpoints                   707                321
Failing ports                       1                  1
Hold (not repaired yet)             -7.7 ps            -7.7 ps
Slew violations (DRV report)        30                 6
Placed standard cells               162,311            159,484
Area (cells, taps, macros)          212,344 um2        212,207 um2
SLVT share                          10.8%              12.2%
Accumulate loop slack               +164.2 ps          +193.4 ps
Scan flops, longest chain           29,336, 460        29,337, 460
Floorplan check                     0 failed           0 failed
==================================  =================  =================

The worst path runs inside an exposure side again, from
``u_exposure.g_side[0].u_side.remote_read[0]`` to ``issue_request[16]``
(-226.1 ps). The scan input path that failed in fec-9 meets in this
placement. Failing endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
       84       -197.1  u_exposure.g_side[*].u_side.g_bank[*].u_bank
       62       -226.1  u_exposure.g_side[*].u_side
       54       -165.0  u_exposure.g_collector[*].u_collector
       29       -204.8  u_map.g_quadrant[*].u_quadrant
       27        -58.0  u_intake.u_area
       22        -79.9  u_map
       14       -113.5  u_intake.u_flush
        1       -211.7  ports
        1       -133.2  u_sequencer
       27 more in 7 units, none worse than -97.6 ps

The failing port is ``dose_valid`` (-211.7 ps), from the east reset
synchronizer's second flop, as in every run since fec-4. Every ``scan_out``
port meets. The six slew violations are over by at most 31 ps: three at
engine ``out_data`` pins, one at a port register that such a pin feeds, and
two at buffers. None is on ``scan_en``.

What failed or was not checked
------------------------------

Setup misses by 226 ps. The scan input of fec-9 meets here by chance of
placement, since the layout's SDC still times ``scan_in`` to ``SI`` at the
core clock. Hold is not repaired before the clock tree. Sign-off's early run
on the DEF (``signoff run signoff/fec.toml --early
build/flow/fec-10/3_3_place.def``) passes lock, placement (taps), exceptions,
constrained and sdc. Not run: the IR estimate, the clock tree and routing.
Figures through the engines rest on their placed, ideal-clock views and are
estimates.
