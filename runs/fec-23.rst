fec-23: the top with copied selects and a second setup repair
==============================================================

fec-23 places the RTL of ``0b6444f`` with the flow of ``32c1ed0``
(``make flow LEVEL=fec B=build/flow/fec-23``, 5 threads, the views of
tile_engine-6 copied into the run folder, which the make call takes as given
with ``-o``). Against fec-19 it has no sequencer region, and a port region
now keeps the new cells that stand inside its box instead of letting its new
buffers go. fec-22 started with the same change and
fec-21's sequencer box and was stopped, since that box had already cost the
accumulate loop its margin in fec-21.

==================================  =================  =================
Figure                              fec-10             fec-23
==================================  =================  =================
Top RTL                             ``4a93436``        ``0b6444f``
WNS, TNS at SS (ideal clocks)       -226.1, -14,011    -214.4, -3,706
Failing endpoints                   321                57
Failing ports                       1                  0
Hold (not repaired yet)             -7.7 ps            -7.4 ps
Slew violations (DRV report)        6                  20
Placed standard cells               159,484            180,947
Area (cells, taps, macros)          212,207 um2        214,043 um2
SLVT share                          12.2%              9.2%
Accumulate loop slack               +193.4 ps          +161.1 ps
Scan flops, longest chain           29,337, 460        29,458, 462
Floorplan check                     0 failed           0 failed
==================================  =================  =================

The first setup repair ended at -288.3 ps, TNS -3,467 over 66 endpoints,
legalization moved cells by 1.7 um on average, and the second repair ended
at -214.4 ps. Failing endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
       17       -136.2  u_intake
       14       -214.4  u_exposure.g_side[*].u_side
        9        -89.0  u_readout
        6         -3.9  u_dose.g_lane[*].u_lane
        5       -111.0  u_map
        7 more in 6 units, none worse than -53.5 ps

The worst paths end in the east exposure side: a collector's ``local_read``
to ``issue_request`` (-214.4 ps) and ``g_cross[0].second_request`` from the
north band's east third to the side's FIFO (-205.0 ps, about 300 um in one
hop). Some registers still settle at compromise places far from both ends,
such as a south-east collector's local entries in the south band (-88.3 ps)
and, in the intake, ``dropped_count`` beside the ring crossing in the north
band (-136.2 ps from ``map_side``). Three failing endpoints are scan inputs
(``scan_in[92]`` -111.0, ``scan_in[86]`` -98.7, ``scan_in[64]`` -50.7 ps),
timed at the core clock in mission mode. The six dose lane endpoints and the
rest miss by less than 4 ps.

What failed or was not checked
------------------------------

Setup misses by 214 ps against the goal of about -37 ps. The core
``scan_out`` ports keep their seven-cycle exception. Hold is not repaired
before the clock tree. The placed netlist is equivalent to the RTL (the
equivalence rule of tools/equiv.mk, run by hand with the engine views of the
run folder held as given, 36 s). Sign-off's early run on the DEF (``signoff
run signoff/fec.toml --early build/flow/fec-23/3_3_place.def``) passes lock,
placement (taps), constrained, exceptions and sdc. Placing it again with the
committed flow gave a byte-identical DEF. Not run: the IR estimate, the
clock tree and routing.
Figures through the engines rest on their placed, ideal-clock views and are
estimates.
