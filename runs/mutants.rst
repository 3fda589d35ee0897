Mutant runs
===========

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. The draw follows each expression's own
text, so a survivor comes back in every draw until a test catches it. At the engine level the
top's bench runs with the mutant in the north-west engine only, beside the engine's own bench
(``tests/engine``). Only the top's bench counts at a release, so the engine's figure by that
bench alone is given too.

=============  ================  =======  ============  ==============  ======================
Level          Run               Commit   All caught    Control caught  Top bench alone
=============  ================  =======  ============  ==============  ======================
fec            first draw        8e5935f  24 of 30      16 or more
fec            second draw       222f6ea  26 of 30      17 of 20
tile_engine    first draw        ec1b557  26 of 30      19 of 20
fec            third draw        f1aa2ea  25 of 30      passed
tile_engine    tile_engine-10    cd731d5  26 of 30      19 of 20
fec            c2_mut_fec        dd74fd9  26 of 30      18 of 20
tile_engine    c2_mut_engine     b2652cd  28 of 30      20 of 20        26 of 30, 16 of 20
tile_engine    c2_mut_engine2    8edd60f  28 of 30      20 of 20        27 of 30, 16 of 20
fec            c2_mut_fec2       8edd60f  26 of 30      18 of 20
tile_engine    c2_mut_engine3    71258bc  28 of 30      20 of 20        27 of 30, 16 of 20
fec            c2_mut_fec3       73f6f48  27 of 30      18 of 20
tile_engine    c2_mut_engine_s2  8edd60f  24 of 30      17 of 20        24 of 30, 16 of 20
fec            c2_mut_fec_s2     8edd60f  21 of 30      16 of 20
fec            c2_mut_fec_s2b    73f6f48  22 of 30      16 of 20
fec            c3_mut            e31fc2a  27 of 30      18 of 20
fec            c3_mut_s2         e31fc2a  24 of 30      16 of 20
=============  ================  =======  ============  ==============  ======================

tile_engine-10 is the engine's whole sign-off run of that run record. The c2 runs are the
output folders of ``--only mutants`` runs, and those ending in s2 or s2b drew with ``--seed 2``
(Second draws, below). RTL and benches were the same at cd731d5 and dd74fd9, and c2_mut_fec2
ran at 0c8b1cb, whose RTL and benches are those of 8edd60f. From fb66679 on the collector's
queue entries are a packed array, so the command's prover can read the top. In c2_mut_fec3 it
proved the kernel store's ``32 - read_frequency`` survivor equivalent and drew another mutant
in its place. c3_mut and c3_mut_s2 (seed 2) ran ``signoff run signoff/fec.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL and benches of e31fc2a. c3_mut left the
same five survivors as c2_mut_fec3. The first top draw left six survivors, and the ``quadrants`` and ``status`` runs
were added for them. They catch an inverted dose-lane start, a CLAMPED copy outside the
decision state and a lost reset on an exposure side's remote write pointer. The sequencer's
registered intake clear stuck at 1, a survivor at f1aa2ea, is caught since the bench sends a
START at every ring edge after a core reset (``core_reset`` in c2_mut_fec).

Engine survivors of tile_engine-10
----------------------------------

Three of its five survivors now fail a bench. Each was checked by hand: the mutation, written
into a copy of the RTL outside the repository, passes every run of the old benches and fails
the new ones, and the real RTL passes both.

.. list-table::
   :header-rows: 1
   :widths: 25 30 30 15

   * - Mutant
     - Why it survived
     - Test now
     - Hand check
   * - ``engine_control.sv:117``, bit 1 of ``shift = 4'(14 - b)`` stuck at 0 in the branch
       for magnitudes under 32
     - No engine tile came under 32 after a pass (block shifts 0 to 9 after the row pass),
       and no frame of the top's bench showed it.
     - Engine tile 9: density up to 1,300 at dose 4,096, so x is at most 40 (block shifts 11,
       0 and 6). Top frame ``faint`` at the end of the ``sizes`` run: one tile with x at most
       142 and first block shift 11, on a dose update that turns a one-step change of the
       exposure into a different dose.
     - Engine ``basic`` and both ``stalls`` runs fail on 181 beats of tile 9. The top's
       ``sizes`` run fails on the faint frame's beats.
   * - ``engine_input.sv:113``, ``half_q`` loaded in every cycle
     - In a pixel gap the engine bench kept the last beat on ``pixel_data``, so the held half
       was rewritten with the same points. At the top the tile reader never leaves a gap inside
       a beat pair.
     - ``pixel_data`` carries noise in every cycle without ``pixel_valid``.
     - The engine's ``stalls``, ``reset`` and ``kernel_reset`` runs fail.
   * - ``engine_control.sv:144``, ``pixel_hold`` reset to 0
     - No output was judged while ``rst_n`` was low.
     - From the second edge of a reset on, ``pixel_hold`` and ``idle`` must be high and
       ``tile_done`` and ``out_valid`` low.
     - Every engine run fails at its first reset.

No port can show the other two, which are the only survivors of c2_mut_engine and
c2_mut_engine2.

* ``complex_multiplier.sv:22``, bit 3 of ``real_real - imag_imag`` inverted in the rounding
  sum. Only bits 31 to 14 of the sum are kept, and adding 8192 carries nothing out of bits 12
  to 0, so inverting one of them never reaches the kept bits. ``tests/proofs/prove.sh`` proves
  this for every 32-bit difference and refutes the same statement for bit 13.
* ``kernel_store.sv:185``, the gate of ``data_q`` always open. ``data_q`` then takes the
  macro's output in every cycle, also in cycles without a read, when the macro model returns X
  (random values in these runs). The column pass takes each coefficient four cycles after its
  read, and in that cycle ``data_q`` holds the read word with the gate or without it. Probe run
  probe-1 (below) keeps a copy of ``data_q`` that loads in every cycle. Over the eleven top
  runs the copy differs from ``data_q`` in 3,866,569 cycles, and it gives the same coefficient
  pair in all 535,963 cycles in which the column pass takes one.

Top survivors of c2_mut_fec
---------------------------

c2_mut_fec left six survivors, and c2_mut_fec2, on the bench with the faint frame, the same
six. c2_mut_fec3 proved the first of them equivalent and left the other five. No port of
``fec`` can show them.

* ``kernel_store.sv:100``, bit 4 of ``6'd32 - 6'(read_frequency)`` stuck at 0. That branch
  serves frequencies 17 to 31, where the difference is 1 to 15. ``tests/proofs/prove.sh``
  proves it for all 32 frequencies and refutes it for bit 3.
* ``exposure_collector.sv:259``, ``head_valid`` left out of the queue count. ``out_hold`` then
  rises at four entries instead of three. The hold level leaves two of the 21 places free after
  the 16 beats that may still follow a hold, so the one extra entry fits. In probe-2, with this
  mutation in all four collectors, the deepest queue is 13 entries (10 in probe-1), and every
  run passes.
* ``engine_output.sv:105``, ``out_pair[3]`` inverted in cycles without a beat. The collector
  registers the pair in every cycle but uses it only along with ``out_valid``. The engine's
  bench sees it: by hand, every engine run fails on beat fields that change without
  ``out_valid``.
* ``exposure.sv:205``, the east side always taken as quiet, so the drain waits for the west
  side alone. In probe-1 the west side reads idle at most 6 cycles before the east at the end
  of a tile pass, and the dose pass reads an east word at least 286 cycles after the last
  read-add-write to it was issued. A dose pass that starts 6 cycles early reads the same sums.
* ``sequencer.sv:169``, ``wait_count`` set to 2 instead of 0 when the last quadrant position
  has no engine, which happens only with one tile a side. The drain's first idle check then
  comes 2 cycles sooner. In probe-1 it comes 14 cycles after the last engine beat with one tile
  a side and 11 with two to four, so with the mutant (12) it still comes later than at the sizes
  that pass with 11.
* ``engine_control.sv:135``, ``loaded_q`` never set in the south-west engine. ``pixel_hold``
  then falls after the tile's last pixel beat instead of staying high until ``tile_done``. The
  tile reader sends exactly 968 beats a tile and nothing more until the next tile, which waits
  for the engine's ``idle``. The engine's bench sees it: by hand, every engine run fails on
  ``pixel_hold``.

Second draws
------------

A draw with ``--seed 2`` shows how much the figures above owe to the draw. On the RTL and
benches of 8edd60f the engine's caught 24 of 30 and 17 of 20 (c2_mut_engine_s2) and the top's
21 of 30 and 16 of 20 (c2_mut_fec_s2), both under the bar for all modules. Three of their
survivors now fail a bench, each checked by hand as above.

* ``engine_write.sv:181``, bit 1 of ``~part[14:0]`` inverted in the block-shift magnitude of a
  negative imaginary part. Engine tile 10 has x at most 3, so its row pass holds only -1 and 0
  and its magnitude OR is 0. With the mutation in either lane, ``basic`` and both ``stalls``
  runs fail on 14 beats of tile 10.
* ``dose_lane.sv:139``, bit 0 of the constant in the south-west lane's ``raw_3 < 0``
  inverted. The draw's netlist compares with a one-bit signed constant, so the mutant reads
  ``raw_3 < -1``: a pixel whose dose + delta is exactly -1 keeps 0xFFFF and is not counted in
  CLAMPED. The top frame ``status_edge`` (three tiles a side, gain 15 x 4096, initial dose
  16,379, target 21) puts dose + delta at -1 on one north-west and one south-west pixel. By
  hand, with the mutation in every lane, the ``status`` run fails on those pixels' beats and on
  CLAMPED.
* ``exposure_bank.sv:126``, bit 12 of the saturation constant inverted in east bank 3, so a
  saturated sum is written as 0xEFFF. No frame saturated an east pixel. The ``border`` frame
  now saturates one exposure pixel in every bank of both sides (rows 46 to 50 of exposure
  columns 50 and 100, four full-scale map pixels each through the shift kernel), each read by
  a map pixel with density, and the generator checks that 0xEFFF in any one bank changes the
  beats. By hand, with the mutation in east bank 3, the ``quadrants`` run fails on 8 beats of
  the border frame, and passes with the old cases.

The first form of ``status_edge`` put dose + delta at 0, after a reading of the mutant as
``raw_3 < 1``, and the top's rerun on it (c2_mut_fec_s2b, 22 of 30 with one set aside, 16 of
20) still left the lane's survivor, which is how the one-bit constant was found. The rerun
c3_mut_s2 catches both the lane's and the bank's survivor (``status`` and ``quadrants``) and
gives 24 of 30 with one set aside (80%, under the bar of 85%) and 16 of 20. Its other
survivors are ``readout.sv:98`` and ``:36``, ``exposure.sv:128``,
``exposure_collector.sv:151``, ``engine_read.sv:111``, ``engine_control.sv:152``,
``engine_port.sv:65``, ``readout.sv:53``, ``exposure_collector.sv:344`` and ``:346``. The engine's
rerun (c2_mut_engine_s2b) was stopped before it ended, so the engine's second draw has not been
repeated on the new engine bench.

Of the other survivors, these have been looked at, by reasoning unless a figure is given:

* ``complex_multiplier.sv:35``, the negative saturation of stage 2's twiddle product never
  taken. No tile reaches it. In a scratch search with the model (not kept), 3,000 tile and
  kernel pairs (random, sinusoidal and striped tiles under each kernel of the engine bench)
  gave no stage-2 product under -32768. The row pass cannot reach it, since with inputs of 0
  to 32767 its most negative stage-2 product is about -12,288. Passes 2 to 4 could, down to about -46,340, but only for inputs that no tile
  was found to give.
* ``tile_engine.sv:53``, the macro strobes cleared a cycle late. A coefficient write cut by a
  reset may then land, which the interface allows (Kernel writes), so no test may require either
  outcome.
* ``engine_output.sv:48`` (``done_q`` without reset), ``readout.sv:36`` and ``:98`` (``done``
  and ``request_valid`` without reset) and ``engine_port.sv:65`` (``out_valid_out`` without
  reset): each register reloads in every cycle of the reset, or at the next start, from logic
  that is reset, so it is clear long before the 64-cycle reset ends.
* The kernel multiplier's gate with its test enable inverted, ``kernel_store.sv:132`` (the
  macro enabled in every cycle) and ``:156`` (the merge register loaded in every cycle):
  registers that load more often than needed, read only in the cycles in which they hold the
  same value as before, as with the kernel data gate above.
* ``exposure_collector.sv:151``, every beat of the north-east collector ending its group: the
  sums stay the same, since the bank adds every place of a request and the first beat of a
  group zeros the others, but the tile pass makes more read-add-writes. The bench does not hold
  the iteration's cycle count to a limit.
* ``engine_control.sv:152``, the south-west engine's ``pixel_hold`` with ``state_next !=
  STATE_IDLE`` inverted: as with ``loaded_q`` above, the tile reader never sends a beat that
  ``pixel_hold`` would stop, and the engine's bench checks ``pixel_hold`` at every edge.
* ``exposure_collector.sv:346``, ``building || can_start`` stuck at 1 in the south-west
  collector, which then starts a group without local queue space or a remote credit. No
  port can show it, because the south-west collector never waits to start a group. Engines at
  one quadrant position start in the same cycle, a tile takes a fixed number of cycles and
  its beats leave at a fixed rate, so the requests that meet at each exposure side depend on
  the map size alone, not on the data. The bench runs every map size. In probe-3 the
  south-west collector waits 0 cycles over all eleven runs, while the north-east and
  south-east collectors wait 120 and 360 cycles for queue space in each of the two 4-tile
  frames (``workload`` and ``quadrants``), the same in both. By hand, with the mutation in
  the south-west collector, all eleven runs pass.

Not analysed: ``engine_write.sv:158``, ``engine_read.sv:111`` and ``:140``,
``tile_buffers.sv:136``, ``exposure.sv:128``, ``readout.sv:53`` and ``exposure_collector.sv:344``. For the last, the
same change written into the RTL for every use of ``to_local`` fails the ``quadrants`` run on
the border frame by hand, but the draw's mutation, which reaches only some of its uses,
passed.

Probe runs
----------

``tests/probes/run.sh`` copies the RTL, the bench and the cases to ``/tmp``, applies the
patches it is given and runs the eleven bench runs from a random start (``bench-random``, seed
1). The probes only count, except ``collector_count.patch``, which is the collector mutation
above. probe-1 and probe-2 were made on the RTL and bench of dd74fd9, and probe-3, whose
``probes.patch`` also counts the cycles in which a collector's next group waits for queue
space or a credit, on those of e31fc2a.

=======  ==============================================  ==================================
Run      Patches                                         Result
=======  ==============================================  ==================================
probe-1  ``probes.patch``                                every run passes, figures above
probe-2  ``probes.patch``, ``collector_count.patch``     every run passes, deepest queue 13
probe-3  ``probes.patch``                                every run passes, deepest queue 10
=======  ==============================================  ==================================
