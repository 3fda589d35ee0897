fec-27: a gain and target copy for each side of the dose unit
=============================================================

After fec-26 we moved the second stage into the dose unit as a copy for each
side (``side_gain``, ``side_target``), next to the side's own copies of the
pass control, with lanes 0 and 2 on the west copy and 1 and 3 on the east
one. The single copy in ``fec.sv`` stayed as in fec-24. This adds 64 flops,
against 96 for the copy per lane of fec-25. The RTL was ``c9e80a2`` with that
change only (not committed), the flow that of fec-24
(``make flow LEVEL=fec B=build/flow/fec-27``, 5 threads, the same engine
views). In ``dose_update`` each lane took ``side_gain[l % 2]`` and
``side_target[l % 2]``::

    always_ff @(posedge clk) begin
      for (int s = 0; s < 2; s++) begin
        side_gain[s] <= gain;
        side_target[s] <= target;
      end
    end

==================================  =================  =================
Figure                              fec-24             fec-27
==================================  =================  =================
Top RTL                             ``281f709``        ``c9e80a2`` + copies
WNS, TNS at SS (ideal clocks)       -64.7, -634        -642.3, -22,417
Failing endpoints                   38                 170
Hold (not repaired yet)             +0.7 ps            -7.5 ps
Slew violations (DRV report)        16                 27
Placed standard cells               170,470            177,831
Accumulate loop slack               +184.4 ps          +104.3 ps
==================================  =================  =================

Both side copies went to the middle of the core, at (341, 298) um, and not
towards their pairs, because each is pulled by the copy in the north band as
much as by its two lanes. The dose unit's reduction fell apart as in fec-25:
``side_largest``, ``cross_largest`` and ``meet_largest`` gathered at the
middle, ``merged_largest`` went south to (308, 92) um beside the sequencer,
and the paths between them fail by up to 428 ps. An exposure side's
``issue_request`` from a collector's ``request_select`` failed worst::

    Startpoint: u_exposure.g_collector[1].u_collector.request_select[4]$_DFFE_PP_
    Endpoint: u_exposure.g_side[1].u_side.issue_request[82]$_DFF_P_
                                   -642.26   slack (VIOLATED)

The change was not kept, and neither the bench nor equivalence was run on it.
fec-25, fec-26 and fec-27 together show that the dose unit's reduction, the
map's answer registers and the exposure's cross paths hold in fec-24 by the
draw of the placement, so that any few dozen new flops move them. A second
register stage for gain and target needs the placement to put it between the
fields, for example by a region of its own, and the free units need regions
before it can be judged.
