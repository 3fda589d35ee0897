fec-26: gain and target registered twice on the way to the dose lanes
=====================================================================

In fec-24 the single ``dose_gain``/``dose_target`` copy sat in the north band
beside the ring crossing, and its wire to the north-east lane (about 391 um)
failed by 64.7 ps. We tried a second register stage in ``fec.sv``, with the
first stage (``crossing_gain``, ``crossing_target``) loaded from the ring
crossing's configuration and the second driving the four lanes, so that the
second could sit between the fields. The lanes load gain and target only at
the start of a dose pass, which comes many cycles after the frame start that
changes the configuration (frame start, intake, at least one tile, the drain
of ``SETTLE`` cycles), so the extra cycle cannot be seen at the ports. The
RTL was ``c9e80a2`` with that change only (15 lines, not committed), placed
with the flow of fec-24 (``make flow LEVEL=fec B=build/flow/fec-26``, 5
threads, engine views of tile_engine-6 copied into the run folder). The
registers fed ``u_dose`` as before::

    always_ff @(posedge clk) begin
      crossing_gain <= cfg_gain;
      crossing_target <= cfg_target;
      dose_gain <= crossing_gain;
      dose_target <= crossing_target;
    end

==================================  =================  =================
Figure                              fec-24             fec-26
==================================  =================  =================
Top RTL                             ``281f709``        ``c9e80a2`` + stage
WNS, TNS at SS (ideal clocks)       -64.7, -634        -295.0, -13,296
Failing endpoints                   38                 168
Hold (not repaired yet)             +0.7 ps            -7.6 ps
Slew violations (DRV report)        16                 25
Placed standard cells               170,470            171,664
Accumulate loop slack               +184.4 ps          +164.7 ps
==================================  =================  =================

The placer did not split the wire. The second stage landed 25 um south of
the first, at (321, 409) um, while the lane pairs stand at x = 135 and
x = 540 um near y = 250 um, so the long leg stayed in the second cycle. The
lanes still failed by up to 58.3 ps and the dose unit's reduction by 114.1
ps. The 32 new flops also moved the map: the second quadrant's
``answer_select`` and its ``quadrant_doses`` went from the south-west field
(166, 235) to the north edge (137, 475), far from the quadrant's macros, and
its five worst paths run from ``answer_select`` through the quadrant's read
mux to ``quadrant_doses`` (-295.0 to -258.0 ps)::

    Startpoint: u_map.answer_select[35]$_DFF_P_
    Endpoint: u_map.quadrant_doses[361]$_DFF_P_
                                   -294.95   slack (VIOLATED)

The change was not kept. The bench passed with it (``make -f
tests/bench.mk bench`` on an export of ``c9e80a2`` with the change, eleven
runs, 24.2 s of CPU), which shows the extra cycle unseen at the ports.
Equivalence was not run, since the netlist was not kept.
