tile_engine-4: the engine after its RTL fixes
==============================================

The engine RTL changed three times after tile_engine-2: the kernel store's
coefficient merge (``3f33774``), the macro strobes and the kernel store's
write pipeline cleared from the first edge (``36c2f69``), and assertions
(``c850f03``). We placed ``8e5935f`` first (tile_engine-3, from the work
tree) and then ``c850f03`` from an export (tile_engine-4, ``make flow
abstract LEVEL=tile_engine B=build/flow/tile_engine-4``, 8 threads, 30 s),
whose views the top of fec-3 reads. The flow is that of ``59d5d29`` with the
hook of ``0d16983``. The hook changes nothing here, since the engine meets its
clock: a run with and without it gave the same placement.

=========================  ===============  ===============  ===============
Figure                     tile_engine-2    tile_engine-3    tile_engine-4
=========================  ===============  ===============  ===============
RTL                        ``00c3ccd``      ``8e5935f``      ``c850f03``
Cells at synthesis         34,158           34,163           34,670
Placed cells (no taps)     35,811           35,777           36,450
WNS at SS (ideal clocks)   +26.5 ps         +12.6 ps         +14.2 ps
Hold (not repaired)        -7.9 ps          -7.6 ps          -8.0 ps
SLVT share                 13.5% (-1)       11.3%            13.3%
Static IR (VDD / VSS)      0.43% / 0.45%                     0.71% / 1.15%
Floorplan check            0 failed         0 failed         0 failed
=========================  ===============  ===============  ===============

Setup still holds, with 14 ps at the output register ``u_output.out_data``.
The floorplan check passes: utilization 67.0%, every port on the west edge,
7,340 scan flops on 16 chains of at most 459, and every SRAM facing a
channel. The DRV report is clean, and sign-off's early run on the DEF passes
lock, placement (taps), exceptions, constrained and sdc.

The IR figure of ``make ir`` (SRAMs at 5 mW each, sources on the M6 straps)
puts VSS at 1.15%, over the engine's 1% share. power-grid-1 gave the SRAMs
no power of their own, so its 0.45% is not comparable. We have not yet
looked at where the VSS drop peaks. The views for the top rest on ideal
clocks and are estimates.

.. image:: tile_engine-4.png
