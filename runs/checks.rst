Layout and timing checks
========================

Sign-off judges each level on its own. A few targets of the requirements
(Targets) are about the two levels together, or are ones that sign-off does
not measure, so we check them with our own scripts in ``scripts/checks``. Each
prints its figures and a ``PASS`` or ``FAIL`` line for every item, and exits
non-zero on a miss. A missing file, a report line that it can't read, a
session that stops or a summary that lacks a figure also fails, with the line
``FAIL, the check could not run``.

The make targets come from ``scripts/checks/checks.mk``. They read the build
folders named by ``TOP_SOURCE`` (default ``build/flow/fec``) and
``ENGINE_SOURCE`` (default ``build/flow/tile_engine``), so that a kept run can
be checked, and write to ``build/checks``. Given ``PENDING=signoff/pending``, a
miss whose key stands in that list is reported as ``OPEN`` and the target
passes. A check that could not run fails in any case.

Every check has a ``-bad`` target that runs it on a wrong input from
``tests/cases/checks_bad``. There ``args.txt`` holds the arguments and
``expected.txt`` the items that must fail. The target passes only when the
check exits non-zero and fails every one of them.

Checks
------

==================  ========================  ==========================================================
Target              Key in signoff/pending    Limit
==================  ========================  ==========================================================
check-slvt          slvt_share_LEVEL          SLVT at most 25% of the standard cells
check-utilization   engine_utilization        cells and macros over the engine core 66%, within 2 points
check-engine-array  engine_array              2 x 2 mirrored array, channels over 0 and at most 10 um
check-ir-sum        ir_sum                    top plus engine static drop at most 3% a rail
check-port-skew     port_skew_LEVEL           at most 30 ps of a port's budget lost to clock skew
check-flat-timing   flat_timing               setup and hold met flat, in both modes at both corners
==================  ========================  ==========================================================

SLVT share
  The share counts standard cells by their threshold flavour in the level's
  latest DEF (``final.def``, else the latest stage's). Taps, fillers and decaps
  are left out, and so are macros. At the top the check also counts the whole
  block, the top's own cells plus four times the engine's, because the target
  is set for the chip and not for each level.

Engine utilization
  The plan sizes the engine at 66% utilization with its SRAMs counted in
  (about 9,300 um\ :sup:`2` of cells and 12,640 of macros on 182 x 182 um), and
  the floorplan stage builds the core to that figure. We measure the same
  ratio, cell and macro area over the core area (the rows' outline), at the
  floorplan (``2_6_pdn.def``, with the scan flops swapped in) and in the latest
  layout. The floorplan must lie within 2 points of 66%, and the latest layout
  must not fall below 64%. The script also prints the cells over the core's
  free area (core less macros), which is what the placer fills. That ratio is
  much lower, because the SRAMs' channels and the pin strips stay free, and it
  is not held to 66%.

Engine array
  From the top's DEF and the engine's LEF. The four engines must have two
  distinct left edges and two distinct bottom edges. Each channel between
  neighbours must be wider than 0 and at most 10 um, and each engine must
  stand in the quadrant that its name gives. The north-west engine is at R0,
  the north-east one at MY, the south-west one at MX and the south-east one at
  R180. The side nearest the mean of an engine's signal pins must face west in
  the west column and east in the east column, toward the map macros.

Summed IR drop
  An engine's cells see the top's drop at the engine's supply pins plus the
  engine's own drop from there. The locked limits give the top 2% and the
  engine 1%, and sign-off judges each share. We add the two worst drops of each
  rail and hold the sum to 3% of VDD. The figures come from sign-off's
  ``report.json`` of a whole run of the level (``build/signoff/LEVEL``) where
  its ir check ran, else from the flow's estimate ``reports/3_3_place.ir``
  (``make ir``). Where the report gives only the worst net, that figure stands
  for both rails.

Port register skew
  Sign-off counts each port's budget from the mean clock arrival over the
  level's registers. A register that captures an input earlier than that mean,
  or launches an output later, loses the difference from the budget inside the
  level. The opposite offset gives time, which we don't count on. A router
  session on the latest checkpoint with a clock tree (``4_1_cts`` or later)
  writes the late clock arrival at every register and at the first register of
  each input and the last one of each output, once at the slow corner and once
  at the fast one (``port_registers.tcl``). ``port_skew.py`` then gives each
  port's offsets and worst loss and lists the ten worst registers. ``scan_en``
  is left out, because every scan flop reads it and it changes only around
  shift, and so are the top's resets, which are bounded without clock latency.
  The limit of 30 ps is the skew bound to which the engine's tree is built.

Flat timing
  Synthesis and sign-off time the top with the engine's Liberty view, which
  holds the engine's side of each crossing only as the view states it. We time
  the top's netlist with the four engine netlists linked in. One session for
  each level writes its netlist from the latest checkpoint
  (``flat_export.tcl``). It copies the back end's ``final.spef`` (or
  ``6_final.spef``) from the build folder where there is one, and otherwise
  writes parasitics estimated from the placement. Then one session for each
  mode (``constraints/fec_func.sdc``, ``fec_shift.sdc``) at each corner (slow,
  fast) reads the top's SPEF and the engine's SPEF once for each engine
  instance with ``read_spef -path`` (``flat_timing.tcl``). It gives WNS, TNS,
  hold WNS and TNS, and the worst paths that pass an engine's pins. The engine's
  SRAM takes the same 10% derate that the engine's constraints give it. Clocks
  are propagated only when both levels have a tree. Until then they are ideal,
  and the summary says so. Every driver with a load must carry parasitics. The
  drivers of unloaded nets (spare adder outputs, unused SRAM bits) and tie
  cells are only counted.

Results
-------

These come from the kept runs fec-10 (RTL of ``4a93436``, placed) and
tile_engine-8 (RTL of ``31907db``, trial clock tree). The engine's RTL is the
same in both commits. The commands were those of the targets with
``TOP_SOURCE=build/flow/fec-10 ENGINE_SOURCE=build/flow/tile_engine-8``,
2 threads.

==================  ===============================  =====================================================  =======
Check               Run                              Figure                                                 Verdict
==================  ===============================  =====================================================  =======
SLVT share          fec-10 (3_3_place)               12.2% of 159,484 cells                                 PASS
SLVT share          tile_engine-8 (4_1_cts)          13.7% of 37,433 cells                                  PASS
SLVT share          fec-10 with 4 x tile_engine-8    12.9% of 309,216 cells                                 PASS
Utilization         tile_engine-8                    66.0% at floorplan, 67.0% at 4_1_cts (cells +5.2%)     PASS
Engine array        fec-10                           four channels of 9.99 um, R0, MY, MX, R180             PASS
Summed IR drop      fec-10 + tile_engine-8           VDD 3.50% (2.73 + 0.77), VSS 3.03% (2.46 + 0.57)       FAIL
Port register skew  tile_engine-8 (4_1_cts)          worst loss 10.4 ps slow (out_data), 5.7 ps fast        PASS
Port register skew  fec-10                           no clock tree, not run                                 FAIL
Flat timing         fec-10 + 4 x tile_engine-8       see below                                              FAIL
==================  ===============================  =====================================================  =======

The cells over the engine's free area were 37.7% at the floorplan and 39.6%
at ``4_1_cts``.

The IR figures are the flow's estimates of the placed databases, from
``make ir`` run again on copies of the two checkpoints (``B=build/checks/ir/RUN``,
1 thread). The top's estimate draws no current for the engines, because
their timing view carries no power, so its share is understated. The top
alone is already above its 2% on both rails.

Flat timing of fec-10 with four tile_engine-8 engines, with parasitics
estimated from the placements and ideal clocks (the top has no tree yet), in
ps:

======  ======  =========  =========  ========  =========  ==============  =============
Mode    Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS   Crossing setup  Crossing hold
======  ======  =========  =========  ========  =========  ==============  =============
func    slow    -226.1     -14,010.9  -7.7      -290.1     -9.3            +117.9
func    fast    -15.7      -15.7      -15.3     -10,478.2  +213.7          +55.9
shift   slow    -0.8       -0.8       -7.7      -290.1     +4,598.3        +117.9
shift   fast    +312.8     0          -15.3     -10,478.2  +5,291.9        +55.9
======  ======  =========  =========  ========  =========  ==============  =============

The worst setup paths lie inside the top, in the exposure sides and on
``dose_valid`` from the east reset synchronizer, as in the fec-10 record. The
hold misses lie at the top's SRAM inputs (-15.3 ps at the fast corner) and at
the ring input port, which neither a clock tree nor hold repair has reached
yet. One crossing path misses setup at the slow corner::

    crossing max -9.3 u_engine_se/u_control.tile_done$_DFF_P_/QN -> g_port[3].u_port.tile_done_out$_DFF_P_/D

The routed engine tile_engine-9 (``final.def``, ``6_1_finish``, extracted
``final.spef``) came after these runs. On it the checks give the following,
with fec-10 as the top where one is needed.

====================  ==============================================================  =======
Check                 Figure                                                          Verdict
====================  ==============================================================  =======
SLVT share            13.9% of 38,683 cells, 13.0% of 314,216 for the block           PASS
Utilization           66.0% at floorplan, 67.5% in ``final.def`` (cells +7.1%)        PASS
Port register skew    worst loss 21.9 ps slow (tile_done), 8.7 ps fast (scan_in[11])  PASS
Flat timing           setup -226.1 ps, hold -15.3 ps, crossing setup -65.9 ps         FAIL
====================  ==============================================================  =======

With the routed engine the ten worst crossing setup paths at func slow all run
from the top's ``scan_in`` ports into the engines' chains, which mission mode
times at the top's 185 ps input delay. The worst goes from ``scan_in[22]``
through 423 ps of top-level buffers to the north-east engine, and then through
two hold buffers that the engine's own repair put behind its scan input::

    crossing max -65.9 scan_in[22] -> u_engine_ne/u_buffers.g_buffer[1].g_macro[0].address_q[5]$_DFF_P_/SI

The worst crossing that carries no scan data now passes, at +6.2 ps
(``u_engine_se`` tile_done into the top's port stage), from a separate session
on the same netlists.

The six checks took 1 s (SLVT, utilization, array, IR sum), 5 s (port skew of
the engine, both corners) and 32 s (flat timing, six sessions) on these runs.

Wrong inputs
------------

Each ``-bad`` target failed its check at every planted fault.

==================  ======================================================================
Case                Planted faults
==================  ======================================================================
slvt                an engine half SLVT under a top with none (engine and block fail)
utilization         a 100 um core holding one SRAM and two cells (floorplan and latest)
engine_array        east column 12 um away, south-east engine at R0 with its ports west
ir_sum              top 2.20% and engine 0.90% on VDD
port_skew           a register that captures pixel_valid 35 ps before the mean
flat_timing         setup -42.5 ps at func slow, 31,006 drivers without parasitics at func fast
==================  ======================================================================

The flat session's own count of missing parasitics was also seen to work.
With the SPEF of ``u_engine_se`` left out of a func slow session on the same
netlists, it counted 41,426 drivers without parasitics.

Not yet checked
---------------

Only the engine is routed. The top's parasitics are estimates, and no IR
figure here comes from sign-off's analysis. The top's port register skew
can't run until the top has a clock tree, and flat timing propagates no clock
until then. All SRAM timing rests on typical-only views and is an estimate.
