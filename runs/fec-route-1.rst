fec-route-1 to fec-route-9: the top's first clock trees
=========================================================

These runs took the top's back end as far as the clock tree, on the top of
``a22e016`` (RTL, constraints and floorplan) with the back-end settings of
``498762d``, exported and built with ``make gds LEVEL=fec
B=build/flow/fec-route-1 THREADS=6``. The engine views were those of
tile_engine-9. fec-route-2 to fec-route-9 took fec-route-1's placement and
ran the clock tree stage again with one change each. None of them is routed.

What fec-route-1 showed
-----------------------

The tree builder reached the registers 505 to 782 ps after the clock port,
25 levels deep, and the timer saw the registers spread over 258 ps. Hold
repair then put in 38,331 buffers, and the global route failed::

    [INFO CTS-0901]  Latency 505.1 - 781.6 ps, skew 276.6 ps, largest slew at a register 94.5 ps, wire 138031 um
    [WARNING CTS-0928] By the timer the registers of clk lie 258.1 ps apart, over all ways and edges, derates included.
    [INFO RSZ-0032] Inserted 37968 hold buffers.
    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 245% near (198.4, 232.6) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The tree's top levels explain the latency. From the south clock pin the tree
goes up the channel between the engine columns to about y = 152 um, inside
the channel between the lower engines, and the next level jumps straight to
the outer corners of the array (x = 169 and 509 um, y = 238 um), over an
engine, where no buffer can stand::

     29.05   93.81 ^ clkbuf_2_0_0_clk/Y (BUFx12f_ASAP7_75t_L)     at (339.9, 151.7)
    160.73  254.54 ^ clkbuf_3_1_0_clk/Y (BUFx12f_ASAP7_75t_L)     at (508.6, 238.9)

That one stage costs 160 ps, and the rest of the tree is then padded with
chains of single buffers (fanout 1 or 2, up to 22 in a row) to match it.
Many clock gates also clock registers far apart (104 of 227 gates over more
than 200 um, the dose lanes' 347 registers over up to 341 x 414 um).

Trials
------

===========  ===========================================  ===============  ==========  ============  ===========
Run          Change from fec-route-1                      Tree latency     Timer skew  Hold buffers  Setup (est.)
===========  ===========================================  ===============  ==========  ============  ===========
fec-route-1  none (stock tree, -max_skew 30)              505 to 782 ps    258 ps      38,331        -305.5 ps
fec-route-2  gates copied per 120 um group (345 copies)   411 to 732 ps    295 ps      39,132        -404.7 ps
fec-route-3  as 2, sinks' insertion delay ignored          596 to 902 ps    401 ps      38,704        -554.0 ps
fec-route-4  as 2, with -max_skew 80                      322 to 595 ps    231 ps      31,420        -397.5 ps
fec-route-5  as 4, buffers at most 50 um apart            324 to 604 ps    242 ps      37,283        -567.7 ps
fec-route-6  as 2, -max_skew 40 and the tool's tree pass  411 to 732 ps    238 ps      39,238        -374.4 ps
fec-route-7  trunk in the channels, trees below its ends   80 to 452 ps     696 ps      not run       not run
fec-route-8  as 7, gates copied per 60 um and not listed  202 to 729 ps    546 ps      not run       not run
fec-route-9  as 7, ends and gates balanced afterwards     to 1,065 ps      856 ps      27,725        -484.2 ps
===========  ===========================================  ===============  ==========  ============  ===========

Setup is the SS estimate on placed wires after repair; most of it is the
placement's own miss (fec-10 placed at -226.1 ps). No trial reached a tree
that the top can use, and none of the changes was kept in the flow: copying
the gates shortened the wire (138 to 92 mm) but not the latency, and the
tool's own tree pass (``repair_clock_tree``) kept the skew at 238 ps.

fec-route-7 laid a trunk of 26 buffers up the channel between the engine
columns and out along the channels to four ends just outside the array, each
side's sinks on its end, and built the tree below the ends and below every
clock gate (``-clk_nets``). The tree builder then balances each given net on
its own: the gated branches and the four ends came out between 80 and 452 ps,
and the ring clock got no tree, since the list replaces the clocks' sources.
The run was stopped before hold repair and the script was not kept.
fec-route-8 left the gated nets off the list, with every gate copied per
60 um group and sized up to ICGx4, so that the tree builder would balance the
gates as sinks: it did, but the gated nets then had no tree, and the
registers behind them saw slews of up to 1.8 ns. fec-route-9 took
fec-route-7's trees and balanced them afterwards: the four ends got delay
buffers until they were within 25 ps of the latest (685 ps), and each clock
gate moved up its parent tree, or got delay buffers in front of it, until its
own registers met that latency (1,904 moves, 329 buffers). The moves hang
gates on nets far from them, whose wires then made their branches late, so
hold missed by 364 ps after repair.

What is next
------------

- The trunk that the plan asks for. fec-route-9 shows that balancing the
  given nets afterwards by moving gates is not enough: the gates' clocks
  must come from trunk taps near them, so the trunk needs more ends than
  four (one for each part of the fields and bands), or the gated registers
  must stand closer together, which is the placement's part (the dose lanes'
  347 registers over 341 x 414 um).
- Every macro of the top has its signal pins off the M4 tracks (all 34, by
  a check of fec-route-1's placement), which stopped the engine's first
  detailed route (DRT-0073, 2,403 SRAM pins without access). The top's macro
  stage must put each macro where its pins meet the tracks. On the engine
  the tiers move to the nearest height that does (``flow/tile_engine/macros.tcl``).
  For the top, with the M4 tracks at 0.012 um plus multiples of 0.048 um, an
  SRAM, a regfile, or an engine in R0 or MY needs its y origin on a multiple
  of 0.048 um, and an engine in MX or R180 needs y + 182.25 um on a multiple
  of 0.048 um plus 0.024.
