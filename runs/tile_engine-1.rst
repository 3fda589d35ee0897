tile_engine-1: first placement of the engine
=============================================

The engine RTL of commit ``00c3ccd`` was synthesized and taken through the
layout flow to placement (``make flow abstract LEVEL=tile_engine``, 8 threads,
about 20 s). Synthesis gave 34,158 cells, of which 7,340 are registers, and
17,566 um\ :sup:`2` with the nine tile SRAMs. That is half of the 70,000 cells
that the plan estimated, so the engine outline had to be derived again.

Outline
-------

With each flop at the size of its scan twin the cells take 5,717 um\ :sup:`2`,
and the SRAMs 12,640 um\ :sup:`2`. At 66% the core needs 27,814 um\ :sup:`2`,
a square of 166.8 um. Two macro tiers of 84 um and a 12 um strip between them
need 180 um of height, so the core is 180.09 um tall and, to keep the
utilization, 154.49 um wide. With 70% of the width for the macro tiers, the
pair channels are 12.2 um wide and the port-side zone 46 um.

============================  =====================  ======================
Figure                        Plan                   tile_engine-1
============================  =====================  ======================
Cells (synthesis)             about 70,000           34,158
Cell area with scan flops     9,000 to 9,600 um2     5,717 um2
Core                          about 182 x 182 um     154.49 x 180.09 um
Die                                                  156.65 x 182.25 um
Utilization (placed)          66%                    67.0%
============================  =====================  ======================

Results
-------

Placement repairs setup, so the placed slack shows what this netlist reaches at
the SS corner with ideal clocks, 5% derates and the 22 ps uncertainty. The
worst path runs through a 16 x 4 partial product of the pixel multiplier::

    Startpoint: pixel_data_q[30]$_DFF_P_
    Endpoint: u_input.g_pixel[0].u_multiply.part_q[85]$_DFF_P_
                                     14.98   slack (MET)

Hold is not repaired before the clock tree. Its worst end is a scan input port
(``scan_in[9]`` into ``out_hold_q``, -9.34 ps), which the tree and the hold
repair after it will settle. The floorplan check passes: every port on the west
edge, 16 chains of at most 459 flops over all 7,340 scan flops, SLVT in 13.5%
of the 35,952 placed cells (LVT 15,393, RVT 15,695, SLVT 4,864).

The views for the top (LEF and a timing view for each of SS, TT and FF) are
written from this placement and rest on ideal clocks, so they are estimates.

What failed or was not checked
------------------------------

``signoff run signoff/tile_engine.toml --early build/flow/tile_engine/3_3_place.def``
passes lock, placement (taps), constrained and exceptions, and fails sdc only
because the configuration gives no ``[[timing.port]]`` entry for the engine's
ports (their budgets, driver and load are in the SDC). Not run yet: clock tree,
routing, static IR drop, and the early macro clock arrival that the SRAMs' hold
needs.
