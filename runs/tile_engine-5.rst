tile_engine-5: first clock tree of the engine
==============================================

tile_engine-4's placement (RTL ``c850f03``, from the export) was taken
through the new stage ``flow/cts.tcl`` (``make cts LEVEL=tile_engine
B=build/flow/tile_engine-4``, 8 threads, under 10 s for the stage). The
stage takes the nine SRAM clock pins off their net, builds the tree with
clock wires estimated on M5 (``set_wire_rc -clock -layer M5``), LVT buffers
from BUFx4 to BUFx12f and a 30 ps skew limit, and then hangs each SRAM clock
pin one buffer above the leaf that clocks most of the registers feeding it.
The SDC is read again with ``::clock_tree_built`` set, so the port budgets
count from the mean register arrival, and setup and hold are repaired, hold
with a margin of 10 ps. Placement and stage 3_3 are the same as in
tile_engine-4 (+14.2 ps).

=====================================  ==========================
Figure                                 tile_engine-5 (after tree)
=====================================  ==========================
Tree latency at the registers          217 to 234 ps
Skew by the tree builder, by timer     16.8 ps, 53.6 ps
Clock buffers                          314
WNS at SS, propagated clocks           +4.7 ps
Worst hold at SS, after repair         +10.5 ps
Hold buffers                           1,434 (362 at SRAM pins)
Area, utilization                      18,846 um2, 68%
DRV report                             clean
=====================================  ==========================

The SRAM clocks do not arrive early as the plan has them. Every SRAM's clock
comes through a clock gate of the RTL (the tile buffers' pass gates and the
kernel store's merge gate), and the tree builder puts the gates at the leaf
level, so a gated SRAM gets its edge a gate and a buffer after the free
registers. For the kernel SRAM, from the hold report at its inputs::

    u_kernel.address_q[0]$_DFF_P_/CLK      200.22   (clkbuf_leaf_12_clk)
    u_kernel.u_merge_gate.u_cell/GCLK      178.92
    clkbuf_0__08504_/Y                     210.06
    u_kernel.u_sram.u_macro/clk            238.87

That is 39 ps late, where the plan wants 50 ps early. The tile buffer SRAMs
see their clock at about 430 ps, against about 200 ps at their read
registers, which still leaves 231 ps or more on the read paths. Hold at the
SRAM inputs is met (27 to 39 ps) only by hold buffers: 362 of the 1,434
drive an SRAM pin directly. The way out is to clock the gates from an upper
level of the tree, so that the gated branches (SRAM and registers) can be
balanced to arrive ahead, and then to count the hold buffers again.

Not checked: hold at the FF corner (the layout flow loads the SS views
only, so the 10 ps margin at SS stands in for it), the engine's views from
the built tree (the top still reads the ideal-clock views of tile_engine-4),
and routing, which was not started.
