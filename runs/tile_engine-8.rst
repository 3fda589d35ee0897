tile_engine-8: SRAM clocks ahead of their feeding registers
============================================================

In tile_engine-5 every SRAM clock came through one of three clock gates of the
RTL (the two tile buffers' data gates and the kernel store's merge gate). The
tree builder put the gates at leaf level, and the SRAMs hung on the first net
after each gate, which spans the engine. A first try (tile_engine-7) only
moved the gates up the tree, one of them up to the clock port, and its path
report shows that the wire to the SRAMs costs more than the gate's level::

    clk (in)                                         23.33
    u_buffers.g_data[0].u_gate.u_cell/GCLK           97.76
    clkbuf_0__08498_/Y (BUFx12f, 9 loads, 133 fF)   134.06
    u_buffers.g_buffer[0].g_macro[3].u_sram.u_macro/clk
                              (slew 564 ps)         385.02

The stage of ``0237fd7`` now gives each gated SRAM a clock buffer of its own
beside its clock pin, and then clocks each gate from the tree net, going up
one net at a time, that brings its SRAMs closest to 50 ps before the earliest
register that feeds them.

The old stage (``flow/cts.tcl`` of ``49da2c4``) and the new one were run on
the same placement, that of tile_engine-6 (RTL of ``31907db``), which was
placed again here with the same DEF (``make cts LEVEL=tile_engine
B=build/flow/tile_engine-8``, 4 threads). The old stage's run is in
``build/flow/tile_engine-8-oldcts``.

=====================================  ===============  ===============
Figure                                 Old stage        tile_engine-8
=====================================  ===============  ===============
Tile buffer SRAM clocks                266 to 457 ps    225 to 268 ps
Their feeding registers, earliest      237 to 240 ps    212 to 230 ps
Kernel SRAM clock, earliest feeder     245, 239 ps      205, 194 ps
Gates clocked from                     leaf nets        clknet_1_0__f,
                                                        clknet_1_1__f
WNS at SS, propagated clocks           +4.7 ps          +13.6 ps
Worst hold at SS, after repair         +12.4 ps         +10.3 ps
Hold buffers                           1,687            525
of which drive an SRAM pin             398              43
Clock buffers                          267              275
Area                                   18,876 um2       18,798 um2
DRV report                             1 violation      clean
=====================================  ===============  ===============

The arrivals are the slow corner's latest, read on each run's final database.
The SRAMs still get their edge 10 to 38 ps after the earliest register that
feeds them, not 50 ps before, because the gated net that feeds their buffers
still spans the engine, and clocking the gates from the net above
(``clknet_0_clk``) left them further from the mark. Hold at the SRAM inputs
now needs 43 buffers instead of 398, and the whole engine 525 instead of
1,687. The first try, which moved the gates without the SRAM buffers
(tile_engine-7), missed setup by 49.2 ps at the enable of the gate that it
had moved to the clock port, with 1,157 hold buffers.

Not checked: hold at the FF corner (the layout flow loads the SS views only),
views of the engine from the built tree, and routing. CI does not run the
clock tree stage.
