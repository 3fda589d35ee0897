Design review
=============

The plan was reviewed before design work by engineers who had no part in it and who had only
the requirements and the plan. They worked concrete cases through it and reported faults that
they could show. A second round later added four cases on resets, frame start and status. Each
finding below has its fix and the test or run that covers it. Bench runs are the ``+test=``
runs of ``tb/fec_tb.sv``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 25 35

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - R1
     - With the read data registered and the write from a register, a write lands three edges
       after its read. Shots in pixels A, B, C, A at full rate read A before the first write
       lands and lose its area (1,000 + 50 + 70 gives 1,070, not 1,120).
     - Three-deep bypass derived from the stages built, stated in the specification (Intake).
       No carry-save stage.
     - Bench ``accumulate``: A A, A B A, A B C A, A B C D A and long same-pixel runs at full
       rate against the model.
   * - R2
     - A carry-save loop cannot saturate: two shots of about 0.75 of full scale lose the carry
       vector's top bit and wrap with no carry out, so the next stepping's saturation and sticky
       bit would be wrong.
     - The restructured loop stays binary (registered selects and a 40-bit add) and keeps at
       least 130 ps of placed slack, free sites in its region and a chain at 499 flops.
     - Run record of the loop's placed slack before and after the restructure; the ECO
       revision's bench case of a sum crossing full scale.
   * - R3
     - A toggle-qualified start opens a frame nobody asked for when one domain is reset alone,
       and a late start copies configuration that the ring is rewriting.
     - Four-phase request and acknowledge, configuration held in a ring-side shadow, a
       synchronized core-in-reset flag aborting a pending request, reset lengths covering the
       other side's synchronizer.
     - Bench ``core_reset`` and ``ring_reset``: each reset alone in mid-frame and in each ring
       cycle of the start and kernel handshakes; ``core_reset``, ``status`` and
       ``both_resets``: a START at every ring edge after each reset until one is taken.
   * - R4
     - A synchronous reset never reaches registers behind a closed clock gate, so from a random
       start ``dose_valid`` can stay high after reset.
     - Every clock gate's enable includes its domain's reset; the minimum reset length counts
       the gate's latch.
     - Bench ``both_resets``, every run from a random start (``bench-random`` in
       ``tests/bench.mk``) and every run under sign-off's gate-level simulation from random
       starts.
   * - R5
     - Back-to-back kernel writes arrive faster than the crossing takes them; later writes are
       lost or land at the wrong address, and writes during a frame collide with the kernel pass.
     - One pending kernel write, RETRY while pending, REFUSED while a frame runs or the core is
       in reset, KERNEL_PENDING in STATUS.
     - Bench ``ring``: back-to-back kernel writes with retries, writes during a frame and a
       core reset, then a frame against the model.
   * - R6
     - With a plain synchronizer, ``shot_ready`` stays high for two or three cycles after
       ``rst_n`` falls; a ring beat just after release can be lost; a registered ``dose_ready``
       sends a beat twice.
     - Reset synchronizers assert asynchronously and force the handshake outputs low at once;
       a ready input drives only its own port stage's load enable; a skid buffer on the shot
       port; the first accepted cycle after each reset is specified.
     - Bench ``ring_reset`` (a ring beat at the first allowed edge), ``core_reset``,
       ``status`` and ``both_resets`` (a START at every ring edge after the reset, the first
       one taken, and shots from the cycle ``shot_ready`` rises) and ``backpressure`` (long
       stalls and one-cycle ready pulses).
   * - R7
     - One fixed transpose layout cannot serve the column passes: without a write mask a
       full-word write keeps one point in four, and a radix-2 pipe reading rows m and m + 32
       hits one macro twice a cycle.
     - Layout and bank function per pass, full collected words on every write, the two reads
       and the write of a cycle in different macros, checked by an RTL assertion.
     - The assertion in every bench run; the engine's tiles against the model in every run;
       ``FIGURE iteration_cycles``.
   * - R8
     - Bit-reversed output pairs complete no 8-pixel exposure group until late in a row, which
       turns the read-add-write into single-pixel accesses that the banks cannot serve.
     - Each pass reads in the order its consumer needs, and the last pass delivers output rows in
       natural order (specification, Tile engine ports).
     - ``FIGURE iteration_cycles``; an assertion in the exposure unit that every word access
       carries a whole group except at tile edges.
   * - R9
     - One single-port kernel macro cannot serve two lanes if the pair's coefficients sit in
       different words.
     - The folded spectrum is stored as the coefficient pairs used in one cycle.
     - ``FIGURE iteration_cycles``; tile results against the model.
   * - R10
     - The 10 um channel between engine rows has about 300 horizontal tracks, and the planned
       west-east traffic needs 290 to 510.
     - West-east buses cross in registered stages through the bands north and south of the
       engine array; the channels carry the clock trunk and a few control nets.
     - Top global-route congestion map; the floorplan check of channel width.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - No.
     - Case
     - Fix
   * - m1
     - A row flush can read a word before the row's last write lands, and the no-stall figure
       is about 92 shots a row, not 88.
     - Flush starts after the last write; the specification derives 92.
   * - m2
     - Shots whose row goes backwards or which lie outside the map land in words that no flush
       clears.
     - Dropped and counted (DROPPED); bench ``drops``.
   * - m3
     - The regfiles hold power-up contents in the first frame.
     - Both row pairs are cleared after reset before a frame can start.
   * - m4
     - A clamped pixel reports no change, and floor division biases negative steps.
     - Round to nearest; clamped pixels counted (CLAMPED).
   * - m5
     - The readout source was stated two ways.
     - Readout reads the map after the last dose pass, in raster order.
   * - m6
     - Holding ``scan_en`` by case analysis in the flow leaves gated registers untimed and shift
       hold unrepaired.
     - ``scan_en`` is free in the flow's constraints; the sign-off modes hold it.
   * - m7
     - The SRAMs' 50 ps input hold would cost thousands of hold buffers if macro clocks arrive
       with their feeding registers.
     - Macro clock pins planned about 50 ps early; hold buffers counted after each tree.
   * - m8
     - Engine cell area with scan flops makes the engine about 182 um a side and the top about
       690 x 493 um.
     - Outlines from measured areas.
   * - m9
     - Unpipelined multipliers push SLVT to about 30% of cells.
     - Multipliers in two stages, complex multipliers in three.
   * - m10
     - Exposure banks holding whole rows fit only 39 rows each.
     - Bank (row + group) mod 5, stated in the specification.
   * - m11
     - The sticky overflow bit's clearing was not stated.
     - Cleared by the core reset and by frame start.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 25 30

   * - No.
     - Case
     - Fix
     - Covered by
   * - S1
     - An asynchronously asserted reset reaches a crossing's request flop and its data flops at
       different times, so a ring reset alone could send a corrupted coefficient or start.
     - The asynchronous reset only forces the handshake outputs low; all other logic takes a
       reset that also asserts on the clock (specification, Clocks and resets).
     - Bench ``ring_reset`` in each ring cycle of a kernel write, followed by a frame against
       the model with the intended kernel.
   * - S2
     - A dropped record that carries the end bit would take the end of the frame with it and
       hang the frame.
     - The end bit of every taken record ends the frame; a drop loses only the area.
     - Bench ``drops``: each drop reason on the last record.
   * - S3
     - The plan did not say whether START must come before a frame's shots.
     - ``shot_ready`` rises only after the core has taken a start and its configuration, after
       reset and after every readout; frame start is that event; a START while busy is REFUSED.
     - Bench ``ring`` and ``workload`` (shots offered before START are not taken).
   * - S4
     - Just after a START, STATUS still shows the previous frame as finished, and a kernel write
       in the next cycle would be taken.
     - The ring side sets BUSY and clears CONVERGED when it answers a START with DONE, and holds
       them until the core's status shows that frame; kernel writes test this BUSY.
     - Bench ``ring``: STATUS read and kernel write in the cycle after START.
