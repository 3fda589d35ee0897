fec-36: the top from a clean build folder to GDS
================================================

fec-36 is the top built by the flow of ``70288a6`` (RTL of ``fb66679``, the
stitch of ``1e6144c``) with ``make gds LEVEL=fec B=build/flow/fec-lead
THREADS=8``, on the engine of tile_engine-10. It is the layout that the
repository builds at the RTL freeze. CI's rehearsal at ``70288a6`` placed the
top on the same figures (+8.3 ps, hold -7.7 ps before the tree).

.. image:: fec-36.png

=========================================  =========================
Figure                                     fec-36
=========================================  =========================
Die, core (um)                             711.99 x 510.03, 707.67 x 505.71
Cells at synthesis (own logic)             91,625
Placed WNS, TNS at SS                      +8.3 ps, 0
Placed hold (before the tree)              -7.7 ps
Accumulate loop, placed                    +242.6 ps
After the tree, setup at SS                -22.8 ps
Global route, setup at SS                  -97.3 ps
Routed and repaired, setup SS / hold FF    +1.7 ps / +10.6 ps (flow's extraction)
Hold buffers                               11,318
Router violations                          0 after the repair round
Wire, vias                                 2,937,083 um, 1,910,064
SLVT share                                 16.8% top, 15.5% with four engines
=========================================  =========================

The project's own checks on it: all 128 chains shift intact at gate level
on the routed netlist (longest 462 flops, the intake chain 462), the engine
array's channels are 9.96 and 9.99 um, and flat timing of the top with its
four routed engines meets setup and hold in both modes at both corners (func
slow setup +1.7 ps, func fast hold +0.1 ps). The port register skew check
fails: up to 83.8 ps of a port budget is lost at SS (30 ps allowed).

Sign-off
--------

A whole run (out ``build/signoff/fec_final``, ``-j 2``) passed lock, size,
design, structure and equiv, and was then stopped by the machine's
out-of-memory killer with sign-off's own process at 22 GB. Two earlier whole
runs on fec-route-18 ended the same way (29 and 28 GB), the second after
passing placement, crossings, coverage, bench, rtl and grid as well. A run
of the slack, electrical and clocks checks alone (``fec_final_timing``,
``-j 1``) had not finished when the session closed. Not run on fec-36:
macros, sdc, constrained, exceptions, corners, parasitics, power, ir, drc,
lvs, gatesim, mutants, routing, levels and record.
