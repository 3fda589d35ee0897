fec-6: a second electrical repair after legalization (not kept)
================================================================

fec-5 left three long slew violations (1.6 ns, 1.4 ns and 656 ps) on paths
with time to spare: the ring chain's path to ``scan_out[127]``, which crosses
the block from the ring stop, and one from ``u_intake.u_flush``. Setup repair
strings its own buffers along such paths, and the legalizer then moves those
that stand over the engines. This run tried a second ``repair_design`` on
the legal placement, followed by one more legalization. It read the same
export as fec-5 (RTL ``5c922e2``, ``make flow LEVEL=fec B=build/flow/fec-6``,
6 threads) with the flow of ``01efbcc`` plus that change, which was not
committed. The engines' views come from tile_engine-9, the engine placed with
the same change, which gave the same DEF as tile_engine-6.

==================================  =================  =================
Figure                              fec-5              fec-6
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -326.5, -70,051    -457.4, -96,372
Failing endpoints                   1,325              1,379
Slew violations (DRV report)        18                 0
Hold (not repaired yet)             -7.6 ps            -7.6 ps
Placed standard cells               163,618            163,798
Accumulate loop slack               +150.8 ps          +150.8 ps
Floorplan check                     0 failed           0 failed
==================================  =================  =================

The second repair cleared every slew violation but cost 131 ps of setup. It
does not look at timing, and it put four weak RVT buffers (``load_slew*``,
``max_length*``, about 200 ps) on the path from ``u_intake.clear_done`` to
``u_ring_cdc.u_core_side.cfg_tiles_minus_one[0]``, now the worst at -457.4
ps. The flow therefore stays as in fec-5, and the three long slews wait for
the clock tree stage, whose repair runs on a legal placement. A repair that
keeps the slack on these paths, or buffers that setup repair may not place
over the engines, are still to be tried.
