fec-route-18: routed setup closed by repeaters, sign-off's timing met
=====================================================================

fec-route-18 took fec-route-17's detailed route (``5_2_drt.odb`` of
``build/flow/fec-g5``, copied to ``build/flow/fec-g6``) and ran the repair on
the routed database and the finish again with the hook of ``9e46ad3`` and the
setting of ``79069cb`` (``make finish LEVEL=fec B=build/flow/fec-g6
THREADS=4``, earlier stages held with ``-o``), then the GDS. Sign-off's
slack, electrical, clocks and routing checks ran on it in
``build/signoff/g2_3`` (``-D layout=build/flow/fec-g6 -j 3``).

Cause
-----

fec-route-17 missed setup on one register of the north band's readout
crossing by 23.1 ps in the flow and 41.8 ps at sign-off. Its wire to the
readout at the east edge goes round, and the flow's repair on routed wires
only resizes. The router's routed repair puts repeaters where such wires went
round and routes late long nets again; with a margin of 25 ps, for the
difference between the flow's extraction and sign-off's, its first round put
in 10 repeaters and was kept, its second was undone for too little gain. By
the repair's own timing the routed top started at a setup slack of -23.07 ps
(total -257.19 ps) with 8 pins at or over their limits, and the kept round
ended at +21.61 ps (total 0) with none, hold staying at +11.35 ps.

========================================  ================  ================
Figure (ps)                               fec-route-17      fec-route-18
========================================  ================  ================
Flow, setup at SS                         -23.1             +22.5
Flow, hold at FF                          +11.4             +11.4
Router's violations                       0                 0
Sign-off, mission setup at SS             -41.8             +0.3
Sign-off, mission hold at FF              not read          +10.9
Sign-off, mission setup and hold at TT    met               met
Sign-off, slack and electrical checks     not run           pass
Sign-off, clocks check (port skew)        not run           79.2 ps (37.0)
Sign-off, routing check                   not run           pass (6 of 6)
Standard cells (no taps), area            189,056, 215,705  189,926, 215,777
========================================  ================  ================

Sign-off's slack check passed all 42 items (both modes, every corner) and its
electrical check all 13. Its clocks check failed only on the skew at port
registers in the mission mode, where 10 of 376 port registers at SS, 8 at TT
and 1 at FF stand over 37.0 ps from the mean, the worst a scan port's
register in the west exposure side::

    fail port_skew/func/SS/clk: 0.079229 ns (at most 0.037035), u_exposure.g_side[0].u_side.remote_entries[346]$_DFF_P_/CLK at 0.7111, mean 0.6319; 10 of 376 port registers over

The regions' taps are padded to one latency, but the registers behind the
gated trees and the regions' own trees still spread by about 80 ps at SS.

Sign-off's routing check passed all 6 of its items after 8,000 s. Its
per-strip logs list DRC markers that the router does not count (24 in the
first strip, beside the regfiles and the accumulate loop's fence), but none
of them failed an item::

    PASS  routing      6 of 6 items passed, 8000 s

.. image:: fec-route-18.png

The picture is the final layout's placement density, made by ``make
final-picture LEVEL=fec B=build/flow/fec-g6 PICTURE=runs/fec-route-18.png``.

What failed or was not checked
------------------------------

The verdict was SIGNOFF FAIL on the clocks check alone (port skew); the run
took slack, electrical, clocks and routing only. The DRC deck was not run.
Setup at SS has 0.3 ps in hand at
sign-off, so any edit of the routed wires must be timed again. The SRAM
clocks arrive between 49 ps after and 124 ps before their earliest feeding
register at SS, not the 50 ps before it that the plan asks for everywhere.
