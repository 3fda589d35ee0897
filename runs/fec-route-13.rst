fec-route-13: SRAM clocks from the nearest tree net, resets timed from the pin
==============================================================================

fec-route-13 took the placement of the flow at ``dd74fd9`` (placed WNS
-87.6 ps, copied from the run of that commit in ``build/flow/fec``) through
the clock tree and global route again, in ``build/flow/fec-g1``, with two
changes: each SRAM clock pin is fed from the ungated tree net nearest to it,
and the reset pins' input delay counts from the pin (``make route LEVEL=fec
B=build/flow/fec-g1 THREADS=7``, placement held with ``-o``).

Cause
-----

With the tree of ``dd74fd9`` the eight SRAMs of quadrants 1 and 3 were all
fed from ``clknet_6_1__f_clknet_region_east_north``. Their feeding registers
are nearly all behind clock gates, which the leaf choice does not count, so
the leaf of the few ungated ones lay in the north-east region and the south
SRAMs of quadrant 3 got a wire across half the die::

    1022.36 source latency u_map.g_quadrant[3].u_quadrant.g_macro[0].u_sram.u_macro/clk ^
    -613.93 target latency u_map.g_quadrant[3].u_quadrant.read_data[129]$_DFF_P_/CLK ^

Hold at their write data then missed by up to 321.5 ps at FF, hold repair
put in 35,855 buffers, and those buffers cost the write paths setup
(-573.7 ps at SS). The chosen net is now the nearest ungated one, walked up
at most two levels for the lead as before.

The resets' bound is a ``set_max_delay -ignore_clock_latency`` of one core
period from the pin, but their input delay was set at the mean clock
arrival, which carries the tree's latency (760 ps at SS), so the bound could
never be met once the tree was built (-635.7 ps). Their delay now counts
from the pin's edge.

========================================  ================  ================
Figure (SS setup, FF hold)                ``dd74fd9`` tree  fec-route-13
========================================  ================  ================
Hold buffers after the tree               35,855            11,100
Hold before repair                        -322.7 ps         -105.7 ps
Setup after the tree, core clock          -573.7 ps         +16.3 ps
Setup, scan_in into the engines           behind the SRAMs  -280.4 ps
Reset recovery (u_core_reset)             -635.7 ps         -61.9 ps
Latest SRAM clock, SS                     1,022 ps          710 ps
Cells after the tree                      251,253           216,324
Global route, overflowing markers         20,000 (capped)   16,982
========================================  ================  ================

The core clock's register paths now meet after the tree. The SRAM clocks
arrive within 24 ps after their earliest feeding register rather than the
50 ps before it that the plan asks for, and the hold repair at their inputs
stays small. What is left fails on the scan inputs into the engines, whose
buffers the placement stacked in the south band far from both ends
(scan_in[58] runs 90 um west of its pin and back), and on the reset paths.

What failed or was not checked
------------------------------

Global route still overflows, by almost as much as at placement (an
overflow report of the placement alone held 18,157 markers), so the bands
are short of tracks whatever the tree does; fec-route-14 widens them. The
run was not routed in detail, and sign-off was not run.
