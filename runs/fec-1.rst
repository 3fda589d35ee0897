fec-1: first placement of the top
==================================

The top RTL of commit ``c5e5d40`` was synthesized with the four engines as a
black box timed by their slow view from tile_engine-1, and taken through the
layout flow to placement (``make flow LEVEL=fec``, 8 threads, about 2 minutes).
The RTL was read from an export of that commit, because other files of the
work tree were being edited at the time.

Synthesis gave 111,445 cells, of which 26,342 are registers, against the
plan's 38,000 cells for the top's own logic. The exposure unit holds 14,000
registers and the map unit 8,000.

Outline
-------

The width adds up the bands across the block: the intake strip (20 um), the
regfile column, the west field of three macro columns with its 20 um channel
and 25 um logic band (177.2 um in all), the engine array of 2 x 156.65 um with
a 10 um channel (323.3 um), and the east field with the merge strip (164.8 um).
At 1.4 : 1 that gives a core of 665.28 x 475.20 um and a die of
669.60 x 479.52 um, against the plan's first cut of 690 x 493 um. The array
is 374.5 um tall, which leaves bands of 50 um north and south of it.

Results
-------

==============================  ==================
Figure                          fec-1
==============================  ==================
Placed standard cells           216,967
of which repair buffers         104,616
Area (cells, taps, macros)      216,817 um2
WNS, TNS at SS (ideal clocks)   -770.2 ps, -1,437,894 ps
Failing endpoints               8,384
Hold (not repaired yet)         -7.6 ps
SLVT share                      16.8%
==============================  ==================

The failing endpoints by unit::

    endpoints  worst (ps)  unit
         2449     -770.2   u_exposure.g_side[*].u_side
         2626     -444.3   u_map.g_quadrant[*].u_quadrant
         2439     -524.6   u_exposure.g_collector[*].u_collector
          177     -543.5   u_map.side_doses
          173     -235.9   u_dose.g_lane[*].u_lane
           47     -673.0   scan_out (ends of the 1,129-flop chains)

Nearly all of them are one-cycle paths that cross the engine array, 323 um
from the west field to the east logic band and often back. The worst runs
from ``u_exposure.g_side[0].u_side.remote_read[0]`` at x = 221 um to a gate at
x = 516 um and back to ``g_bank[2].u_bank.pending_data[10]`` at x = 82 um, which
is about 1,200 ps of wire and buffers at SS. The map paths start at
``u_map.step_delay`` in the north band and end at the enables of the SE
quadrant's macros. The plan has such traffic cross in registered stages
through the north and south bands, and these paths need those stages in the
RTL, or local copies of the control for each side. The floorplan puts the
intake, the readout and the ring stop at their edges (confined registers), and
the ready inputs of the shot and dose ports then reach their port stages in
time. ``dose_valid`` (-288 ps) and ``shot_ready`` (-208 ps) still fail, because
one reset synchronizer (``u_core_reset.u_second``) forces both low, and its
output cannot reach the west and the east edge, 670 um apart, within the
389 ps that the 330 ps output budget leaves. A synchronizer pair for each port
edge would mend that.

Scan
----

The engines' 64 chains reach ``scan_in[0..63]`` and ``scan_out[0..63]``, and
the 26,338 scan flops of the top share the other 24 ports, in chains of up to
1,129 flops. The 500-flop limit (and 499 for the chain at the intake) needs at
least 54 chains of the core clock and one of the ring clock, so the package's
``TOP_SCAN_CHAINS`` of 24 is too small for this RTL. The floorplan check fails
``chain_length`` and ``intake_chain`` on that and passes everything else
(engine channels 9.99 um, pin sides, macro orientations and keep-outs,
engine chains on their ports, SLVT).

What failed or was not checked
------------------------------

Sign-off's early run on this DEF (with the engine's typical view added to the
engine's ``[[macro]]``, which the configuration does not name yet) passes
lock, placement (taps), constrained and exceptions, and fails sdc only where
the configuration has no ``[[timing.port]]`` entry: the scan ports in both
modes and the mission ports in shift (4 ns each in the SDC). Setup at
placement (above), scan chain length, and no clock tree, routing or
IR drop yet. Figures through the engines rest on their placed, ideal-clock
views and are estimates.
