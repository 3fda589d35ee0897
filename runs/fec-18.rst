fec-18: the north band freed and the intake's logic let loose
=============================================================

fec-18 is fec-16 (RTL ``36ee232``) with two floorplan changes. The ring stop's
region spans 90 um of the north edge instead of 300, so the crossings' boxes
in the north band's thirds take the band's full height of 50 um. Of the
intake only the shot port's skid buffer stays in the west port region; the
rest of its registers and logic are placed freely beside the regfiles and the
loop's fence.

==================================  =================  =================
Figure                              fec-16             fec-18
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -176.3, -11,045    -207.0, -3,033
Failing endpoints                   344                96
Slew violations (DRV report)        28                 39
Placed standard cells               174,259            170,336
SLVT share                          9.8%               9.7%
Accumulate loop slack               +202.8 ps          +196.4 ps
==================================  =================  =================

The intake and the north band's wires now meet; TNS falls to a quarter.
Setup repair ended at -63.8 ps over 58 endpoints, and legalization alone
took that to -207.0 ps, on an exposure side's ``granted`` to
``issue_request`` (one flop selecting 140 bits over 150 um) and on
``g_cross[0].second_request`` to the east side's FIFO (-154.2 ps). The next
RTL copies those selects for each 35-bit slice, and the flow repairs setup
once more after legalization (fec-19).
