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
fec            mut_s2_base       1f65f7c  24 of 30      16 of 20
fec            mut_check         db6b524  29 of 30      18 of 20
fec            mut_check_s2      7c54952  25 of 30      16 of 20
tile_engine    mut_engine_s2     11e9265  25 of 30      17 of 20        24 of 30, 16 of 20
=============  ================  =======  ============  ==============  ======================

tile_engine-10 is the engine's whole sign-off run of that run record. The c2 runs are the
output folders of ``--only mutants`` runs, and those ending in s2 or s2b drew with ``--seed 2``
(Second draws, below). RTL and benches were the same at cd731d5 and dd74fd9, and c2_mut_fec2
ran at 0c8b1cb, whose RTL and benches are those of 8edd60f. From fb66679 on the collector's
queue entries are a packed array, so the command's prover can read the top. In c2_mut_fec3 it
proved the kernel store's ``32 - read_frequency`` survivor equivalent and drew another mutant
in its place. c3_mut and c3_mut_s2 (seed 2) ran ``signoff run signoff/fec.toml --only
lock,design,bench,coverage,mutants -j 3`` on the RTL and benches of e31fc2a. mut_s2_base
(``--only mutants --seed 2 -j 2``, 36 minutes) repeated the seed-2 draw on 1f65f7c, whose RTL
differs from e31fc2a only in the assertions' reset flag, and left the same ten survivors with
one set aside (``kernel_store.sv:156``, by the command's rule). mut_check (``--only mutants
-j 2``, 28 minutes) ran the default draw on the bench with the frame schedule check: the
``workload`` run now catches ``exposure_collector.sv:259`` and ``exposure.sv:205``, and
``engine_output.sv:105``, ``sequencer.sv:169`` and ``engine_control.sv:135`` survive. mut_check_s2
(``--only mutants --seed 2 -j 2``, 32 minutes, RTL and bench as db6b524) repeated the seed-2
draw: the ``sizes`` run now catches ``exposure_collector.sv:151``, and the draw gives 25 of 30
with one set aside (83%, still under the bar of 85%) and 16 of 20. The command counts a
survivor that a proof below shows invisible as a survivor all the same, so its figure for this
draw moves only with the bench. c3_mut left the
same five survivors as c2_mut_fec3. The first top draw left six survivors, and the ``quadrants`` and ``status`` runs
were added for them. They catch an inverted dose-lane start, a CLAMPED copy outside the
decision state and a lost reset on an exposure side's remote write pointer. The sequencer's
registered intake clear stuck at 1, a survivor at f1aa2ea, is caught since the bench sends a
START at every ring edge after a core reset (``core_reset`` in c2_mut_fec).

Survivors of the current draws
------------------------------

The default draw is that of c3_mut and fec-signoff-2, the seed-2 draw that of mut_s2_base.
Each survivor now has a test that fails on it, a proof that no port of ``fec`` can show it,
or is listed as open. "Hand" means the mutation written into a copy of the RTL outside the
repository (``tests/probes/mutant.sh`` with the patch of that name in
``tests/probes/mutants``), run as sign-off runs a mutant: every flop starting at 1 and no RTL
assertion. The RTL itself passes all eleven runs that way (hand run ``none``). Proofs are run
by ``make proofs`` (below).

.. list-table::
   :header-rows: 1
   :widths: 28 8 30 34

   * - Mutant
     - Draw
     - Answer
     - Shown by
   * - ``exposure_collector.sv:259``, ``head_valid`` left out of the south-east collector's
       queue count
     - default
     - Test: the frame schedule check. Holding the engine one entry later changes the
       schedule of every 4-tile frame.
     - Hand ``collector_count_se``: ``workload`` and ``quadrants`` fail (quadrants frame
       79,692 cycles for 79,904). mut_check: caught by ``workload``.
   * - ``engine_output.sv:105``, ``out_pair[3]`` of the south-east engine inverted in cycles
       without a beat
     - default
     - Open (below)
     - The engine's bench catches it at its own ports.
   * - ``exposure.sv:205``, the east side always taken as quiet at the drain
     - default
     - Test: the frame schedule check. The dose pass of a 4-tile frame starts 6 cycles early.
     - Hand ``east_quiet``: ``workload`` and ``quadrants`` fail (79,892 cycles for 79,904).
       mut_check: caught by ``workload``.
   * - ``sequencer.sv:169``, ``wait_count`` set to 2 when the last quadrant position has no
       engine
     - default
     - Open (below)
     - Hand ``drain_wait_one_tile``: all eleven runs pass with every frame's schedule unchanged
   * - ``engine_control.sv:135``, ``loaded_q`` of the south-west engine never set
     - default
     - Open (below)
     - The engine's bench catches it at its own ports.
   * - ``readout.sv:98``, ``request_valid`` without reset
     - seed 2
     - Proof ``readout_request``: from the third reset cycle on the register equals its
       unreset form. Its reader, the map's first readout stage, is reset in the same cycles.
     - ``make proofs``; the same from the second cycle is refuted
   * - ``exposure.sv:128``, ``credit_second`` of crossing 1 left out of ``cross_quiet``
     - seed 2
     - Proof ``credit_quiet``: in the cycle after that credit the west side is still busy, so
       the idle flag, which needs both sides quiet in the same cycle, is unchanged.
     - ``make proofs``; six cycles after is refuted at step 21. Hand ``credit_quiet``: all
       runs pass.
   * - ``exposure_collector.sv:151``, ``offset == 48`` stuck at 1 in the north-east
       collector, so every beat ends its group
     - seed 2
     - Test: the frame schedule check. Single-pair groups quadruple the collector's
       read-add-writes.
     - Hand ``group_end_ne``: ``workload``, ``sizes``, ``status`` and ``quadrants`` fail
       (status_edge 48,623 cycles for 39,123). mut_check_s2: caught by ``sizes``.
   * - ``engine_read.sv:111``, the south-east engine's ``lower_macro`` in the row and column
       passes taken as ``{1, time_q[4]}`` instead of 2 (the command names the inverse column
       arm, but the mutated select in its netlist is that of these two passes)
     - seed 2
     - Proof ``read_lower``: the two differ only from slot time 16 on, where ``zero_lower``
       already clears the lower point.
     - ``make proofs``; ``{1, !time_q[4]}`` is refuted
   * - ``engine_control.sv:152``, ``state_next != STATE_IDLE`` inverted in the south-west
       engine's ``pixel_hold``
     - seed 2
     - Open (below)
     - The engine's bench checks ``pixel_hold`` at every edge.
   * - ``engine_port.sv:65``, ``out_valid_out`` of port 1 without reset
     - seed 2
     - Proof ``port_valid``: from the fourth reset cycle on it equals its unreset form (the
       engine's output unit takes its reset one register later). Its reader, the collector's
       first stage, is reset in the same cycles.
     - ``make proofs``; from the third cycle is refuted
   * - ``readout.sv:36``, ``done`` without reset
     - seed 2
     - Proof ``readout_done``: from the third reset cycle on it equals its unreset form. The
       sequencer reads it through a stage that is reset in the same cycles.
     - ``make proofs``; from the second cycle is refuted
   * - ``readout.sv:53``, the readout's clock gate held open
     - seed 2
     - Proof ``readout_gate``: the readout with the gate open gives the RTL's outputs in every
       cycle.
     - ``make proofs``; the gate without ``start`` is refuted
   * - ``exposure_collector.sv:344``, the south-west collector's local queue taking every
       group (enables, count and write pointer), its remote path unchanged
     - seed 2
     - Proof (Schedule cones): the mutant's schedule does not depend on the data, so the four
       map sizes of the hand run are all its schedules. Its extra groups land in exposure
       columns 0 to 9, which no dose pass reads (argued from the RTL).
     - ``make proofs`` (``schedule_cone_local_sw``, the neighbour refuted). Hand
       ``to_local_sw``: all eleven runs pass, schedule unchanged. probe-5: its local queue
       never holds 3 groups at a group start
   * - ``exposure_collector.sv:346``, ``building || can_start`` stuck at 1 in the south-west
       collector
     - seed 2
     - Proof (Schedule cones): within a tile pass the collector's start of a group depends on
       the map size and the units' state at the pass's start, never on the data, and in no
       tile pass of the four sizes does it wait.
     - ``make proofs`` (``start_cone_sw``, ``tile_phase``, ``pointer_range``, each neighbour
       refuted). probe-4: at most 2 groups queued at a group start, never 0 credits
   * - ``exposure_bank.sv:126``, east bank 3 writes a saturated sum as 0xEFFF (c2_mut_fec_s2)
     - earlier seed 2
     - Test: the ``border`` frame of the ``quadrants`` run
     - Hand ``saturation_east_3`` on the current bench: ``quadrants`` fails on 8 beats of the
       border frame

The seed-2 draw also set aside ``kernel_store.sv:156`` (the merge gate's ``!rst_n``
inverted) by the command's rule for registers that load more often than needed.

Frame schedule check
--------------------

Several of the survivors above change only when things happen, never a dose. The engines of a
quadrant position start together, a tile takes a fixed number of cycles and the banks' timing
does not depend on the data, so the schedule of a frame depends only on its map size and its
case (Schedule cones, below, proves the data's part of this for the tile pass). The bench
therefore holds every frame's latency, in clk cycles from the end-of-frame record to the first
dose beat, to the figure recorded on the RTL in
``tests/cases/frame_cycles.txt`` (34 frames, from 10,007 cycles for a one-tile frame to 79,904
for the two iterations of ``quadrants``). The figures are the same from zeros, from ones and
from a random start (seed 2). A frame with no recorded figure is reported and not held, and a missing file fails every run.
A change that is meant to move the schedule must record the file again with
``tests/probes/frame_cycles.sh`` after ``make -f tests/bench.mk bench``, and its commit must
say so. A bench run with no figure file fails at its start, as the first run of this check
did before the file was recorded.

Proofs
------

``make proofs`` runs ``tests/proofs/prove.sh``. Besides the two lemmas for earlier survivors
(``lemmas.sv``), each proof is a harness that instantiates the RTL as it is, with its
concurrent assertions taken out as the mutant check does and the clock gate read from its
simulation model, and proves it by induction. Where the harness compares the RTL with a
changed copy, ``prove.sh`` writes the copy with ``sed`` and stops if the substitution matched
nothing. Every proof is run a second time on a neighbouring wrong statement, which must be
refuted, and an undecided proof, an error or a time-out (``PROOF_TIME``, 900 s each) fails the
run. ``PROOF_ONLY=PATTERN`` runs a subset while a harness is written, and then the run fails.

A harness states what it takes from the rest of the design:

* ``reset_reload.sv``: a reset lasts at least 64 cycles and the first cycle is in reset. The
  engine's output unit is wired as in ``tile_engine``, its reset one register behind ``rst_n``.
* ``readout_gate.sv``: the map answers each request once, the sequencer starts the readout only
  while it is not running, and the buffer's pointers start inside its seven words (the formal
  model reads a word beyond them as a free value in each copy, where the netlists would read
  the same).
* ``credit_quiet.sv``: all resets fall and rise together, as the core's reset copies do, and
  the exposure macros' read data is free.
* ``read_lower.sv``: none beyond a common start state.
* ``kernel_data.sv``: the kernel macro's read data is free and the same for ``data_q`` and its
  copy, the store's resets are wired as in ``tile_engine`` (``rst_n`` one register behind the
  port's reset, ``macro_rst_n`` low while either is low) and ``scan_en`` is low. The macro
  takes one access a cycle and writes come at least four cycles apart, as the store's own
  assertions state. This holds because the engine's port list (specification, Tile engine
  ports) allows at most one coefficient every four cycles and none while a tile runs, and the
  store reads only in the column pass.
* ``kernel_clock.sv``: the first cycle is in reset and the engine's units share its registered
  reset, ``tile_start`` comes only while the engine is idle, as the port list requires, and
  the pipe's output, the coefficients and the issue line are free.
* ``output_done.sv``: the first cycle is in reset, the engine's units share its registered
  reset and ``tile_start`` comes only while the engine is idle. The output unit is wired as in
  ``tile_engine`` (started by ``drain_start``, active while draining, on the drain gate's
  clock). The end of a pass, ``finished``, the written row count, the hold and the pass's
  writes are free.
* ``buffer_data.sv``: the first cycle is in reset, a reset of the engine's units lasts at least
  six cycles (the port's is at least 64) and the resets are wired as in ``tile_engine``. A pass
  runs at least four cycles, where the read and write sides take at least 1,408. The buffers'
  contents are free, no two requests meet on a macro and a pixel write never meets a pass
  write into buffer A, as the buffers' own assertions state, and ``tile_start`` comes only
  while the engine is idle. The pass's and the pixel writes, the row counts, the end of a pass
  and the hold are free.
* ``rows_count.sv``: the first cycle is in reset, the engine's units share its registered reset
  and ``tile_start`` comes only while the engine is idle. When a pass starts, the valid line
  holds no transform but the one whose write ends the previous pass, and the read side issues
  nothing in that cycle. This holds because the read side stops after its last transform, which
  is the last one the write side collects. The read data, the pipe's output and the loaded row
  count are free.
* the schedule cones (``cone_top`` in ``prove_top.sh``): every macro's read data is free, the
  map size is taken at frame start and stays through the frame (interface, Registers), and the
  two collector array reads and row_split's table read are 0 beyond their last entry, which
  ``pointer_range`` shows they never reach.
* ``tile_phase.sv``: none beyond a free start state shared by the two copies.
* ``pointer_range.sv``: the first cycle is in reset.
* ``history_side.sv``: no reset in the run, both copies quiet at its start (as the exposure is
  when it reads idle), and a remote request only with room in its FIFO, as the side's own
  assertion ``remote_fits`` states.

Open survivors
--------------

``engine_control.sv:135`` and ``:152`` are now proved invisible (Pixel hold, below), and
``exposure_collector.sv:344`` and ``:346`` are answered by proofs (Schedule cones, below). These
have neither a test nor a proof, and each stays a survivor:

* ``engine_output.sv:105``. The collector takes the pair in every cycle. With the mutation the
  difference reaches only registers that are not valid, but the reset opens the clock gates of
  the queue, the local entries and the remote register, which then load those values and
  drive them onto requests that are not valid. A two-copy proof of the collector
  (``collector_pair.sv``, not kept) fails for that reason, so a proof has to reach into the
  exposure sides' use of invalid requests.
* ``sequencer.sv:169``. With one tile a side the drain enters 6 cycles after the tile's last
  beat reaches the exposure unit, and the mutant checks idle 12 and 13 cycles after it, where
  the RTL checks first at 14. The exposure is still busy then in every frame, so nothing
  changes. A lemma that the exposure reads busy from the fifth to the thirteenth cycle after
  any beat held to depth 16 from reset, but its induction failed on unreachable collector
  states (a full local queue with a local group still being built), and the sequencer's side
  needs invariants that tie the drain's count to the last beat. Neither is kept.
* The engine's second draw, repeated as mut_engine_s2 (``signoff run signoff/tile_engine.toml
  --only mutants --seed 2 -j 2``, 17 minutes, on 11e9265), gives 25 of 30 with one proved
  equivalent and one set aside (83%, under the bar of 85%) and 17 of 20, and 24 of 30 and 16
  of 20 by the top's bench alone. ``engine_write.sv:181`` of c2_mut_engine_s2 is caught. Of
  its eight survivors ``kernel_store.sv:132``, ``clock_gate.sv:9``, ``engine_output.sv:48``,
  ``tile_buffers.sv:143`` and ``engine_write.sv:158`` are now proved invisible (Second draws,
  below). The command still counts them as survivors, so the draw's figures stand. Its other
  three:

  - ``complex_multiplier.sv:35``, the negative saturation of stage 2's product never taken.
    Now caught, see Engine survivors of the second draw below.
  - ``engine_read.sv:140``, the second read port's buffer left out of ``busy_macros``. Now
    proved invisible, see below.
  - ``tile_engine.sv:53``, the macro strobes cleared a cycle late after a reset. Still open,
    see below.

Engine survivors of the second draw
-----------------------------------

mut_engine_s2_base (``signoff run signoff/tile_engine.toml --only mutants --seed 2 -j 2``,
18 minutes, on c6615e1, before the changes below) repeated the draw: 25 of 30 with one proved
equivalent and one set aside (83.3%, under the bar of 85%) and 17 of 20, with the same eight
survivors. Its report names the three open ones exactly:

* ``complex_multiplier.sv:35``: ``$signed(wide) < -18'sd32768`` stuck at 0 in the imaginary
  part of ``u_pipe.g_stage[2]``. In the draw's netlist such a product leaves as 0x7FFF.
* ``engine_read.sv:140``: ``!read_buffer[1]`` stuck at 1, so a port 1 read of buffer B marks
  the same macro of buffer A busy.
* ``tile_engine.sv:53``: ``rst_n`` stuck at 1 in ``rst_n & reset_n``.

``complex_multiplier.sv:35`` now fails the engine's bench. Engine tile 11 is one row of a
cosine at frequency 1 and phase 225 degrees (density 0xFFFF, dose 32,767.5 + 32,767.5 cos,
all other rows density 0) with kernel 5, which is non-zero only in column 1 at u = 2 mod 8 with
the sign alternating every 8 (+32,767 at u = 2, 18, 34, 50 and -32,767 at 10, 26, 42, 58).
A single row makes every column of the column FFT's output constant in u, and the kernel then
gives the column IFFT pairs (A, -A) eight apart near the -45 degree diagonal, which stage 2's
45 degree rotation takes to about -46,000. The model gives two real and one imaginary product
under -32,768 in that pass, and ``make_vectors.py`` stops if the tile no longer reaches both
parts. The sign-off's mutated netlist of mut_engine_s2_base, rebuilt with the new bench and
run as the check runs it (mutant 1): ``basic`` and ``stalls`` fail on 160 beats of tile 11,
``reset`` and ``kernel_reset`` pass (they do not run tile 11). With no mutant every run passes,
and the engine bench (``make -C tests/engine all``, 5 runs and 6 random-start runs) passes on
the RTL. A search of 3,000 random tiles with the model had found no such product, because a
random tile's spectrum has no coherent phase across u.

``engine_read.sv:140``: proof ``busy_port`` (``tests/proofs/busy_port.sv``). Only the input
unit reads ``busy_macros``, and only while it holds a word. The harness runs the real control,
input, read side and write side and asserts that the load request that the mutant's
``busy_macros`` gives equals the RTL's in every cycle from the first reset on. Its invariants
show that the input holds a word only in the row FFT, where both read ports read buffer A: the
read side issues row r only after ``rows_loaded`` passes r, the write side's collected count
plus the valid line equals the read side's issued count, so the row FFT ends only after the
tile's last word is written, and the input's clock stops with the pass. It takes the first
cycle in reset, ``tile_start`` only while idle, pixels only with it or while loading (as
``engine_control`` asserts), and an empty valid line with no issue when a tile begins (as for
``rows_count``). The input's own assertion is left out of its copy because it sits on a gated
clock, and the harness asserts the same. Proved by induction at depth 4 (PROOF_ONLY run, 7 s).
The neighbouring claim with ``read_request[1]`` dropped as well is refuted at step 21.

``tile_engine.sv:53`` stays open. The mutant's macros carry out the accesses requested in the
first cycle of a reset, which the RTL's macros drop. For the kernel store that is the
coefficient presented on ``kernel_valid`` five cycles before ``rst_n`` is first low: its
read-modify-write reaches its write step in that cycle, so it lands in the mutant and not in
the RTL (derived from the store's pipeline, not simulated). A two-copy harness that runs the
tile buffers and the kernel store as the mutant wires them against the RTL's wiring on a reset
that falls one cycle later was written, but its induction failed at depth 4 and it is not
kept. The buffers' extra accesses are overwritten by the next tile before it reads them, which
the engine bench's reset runs exercise from random starts but which is not proved. The engine
port list does not state whether a coefficient cut by a reset lands; only the top's Kernel
writes section leaves a pair cut by a core reset open.

The draw has not been repeated since these changes, so its figures stand as above.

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

The other two are the only survivors of c2_mut_engine and c2_mut_engine2.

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
  pair in all 535,963 cycles in which the column pass takes one. Proof ``kernel_data`` shows
  it for every input: a copy of ``data_q`` that loads in every cycle, carried through the
  store's pair select and merge, gives the RTL's coefficient pair in the fourth cycle after
  every read and the RTL's merged word in every macro write, so the macro's contents are the
  same too. The column pass takes a pair only in that fourth cycle (``engine_write``
  multiplies it and collects the product three cycles later under ``kernel_valid_q``), and a
  reset in between clears both lines. Run by ``make proofs`` and passed. The same claim three
  cycles after the read is refuted.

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

``kernel_store.sv:132`` of mut_engine_s2, ``stage_valid_q`` stuck at 1 in the kernel macro's
enable, reads the macro in every cycle, so ``data_q`` loads in every cycle that follows no
write. Proof ``kernel_read`` is ``kernel_data`` (Engine survivors of tile_engine-10, above)
with ``data_q`` loaded as the mutant loads it. The extra reads change no contents, and the
pair in the fourth cycle after every read and the merged word of every write agree with the
RTL. Run by ``make proofs`` and passed. The same claim three cycles after the read is
refuted.

``clock_gate.sv:9`` of mut_engine_s2 inverts the test enable of ``u_kernel_gate``, the kernel
multiplier's gate in ``tile_engine``, so the multiplier's three stages load in every cycle. The
command names the net by another of its names, a tile buffer gate's test enable, but the
mutated netlist inverts it at the kernel gate's cell alone. Proof ``kernel_clock`` runs the
multiplier behind the gate and on the free clock side by side, with the real ``engine_control``
and ``engine_write``. ``engine_write`` reads the product only in the column pass under its
collected valid, and there the two agree: the gate is open in every cycle of that pass, and a
valid comes three cycles after the pipe's output of the same pass. Run by ``make proofs`` and
passed. The same claim under the valid of every pass is refuted in the row pass (step 44).

``engine_output.sv:48`` of mut_engine_s2 drops ``done_q``'s reset, so the flag clears only at
the output unit's start. Proof ``output_done`` keeps ``done_q`` as the mutant has it beside the
real ``engine_control`` and output unit, and shows that its drain request equals the RTL's in
every cycle from the first reset on, and with it every register of the unit. The unit issues
only while the engine drains, the drain is entered only in the cycle after ``drain_start``,
whose edge clears both flags, and a reset leaves the engine idle. Run by ``make proofs`` and
passed. The claim that the two flags agree in every cycle is refuted at step 2, and the
harness without the start's clear fails its induction (a hand run, not kept).

``tile_buffers.sv:143`` of mut_engine_s2 holds ``read_done_q`` of buffer A's macro 3 at 1, so
that macro's data register loads the macro's output in every cycle, where the model returns X
after a cycle without a read. Proof ``buffer_data`` keeps the register as the mutant has it
beside the real buffers, read side, output unit and ``engine_control``, and shows that it
equals the RTL's in every cycle in which a unit takes it. The read side selects the macro only
in the column IFFT (vectors 48 to 63), three ticks after reading it, and the output unit takes
it for odd rows three cycles after its read, where both registers hold the read word. The
harness proves as invariants that the read side selects the macro only after such a read and
that the output unit's beat line is empty outside the drain. Run by ``make proofs`` and
passed. The output unit taking the register a cycle sooner is refuted (step 54).

``engine_write.sv:158`` of mut_engine_s2 leaves ``write_request`` out of the count of rows
written, so the count steps at slot time 31 of the row IFFT whether or not a transform is
collected. Proof ``rows_count`` keeps the count as the mutant has it beside the real
``engine_control``, read side and write side, and shows that it equals the RTL's in every
cycle from the first reset on. In the row IFFT the read side issues its 2,048 transforms in
consecutive cycles from the pass's start, so the write side collects them 44 cycles later in
consecutive cycles, and slot time 31 always comes with a transform. The harness proves the read
side's position, the valid line and the write side's position in that pass as functions of the
cycles since its start. Run by ``make proofs`` and passed. A count that steps at slot time 31
of every pass is refuted in the row FFT (step 77).

The first form of ``status_edge`` put dose + delta at 0, after a reading of the mutant as
``raw_3 < 1``, and the top's rerun on it (c2_mut_fec_s2b, 22 of 30 with one set aside, 16 of
20) still left the lane's survivor, which is how the one-bit constant was found. The rerun
c3_mut_s2 catches both the lane's and the bank's survivor (``status`` and ``quadrants``) and
gives 24 of 30 with one set aside (80%, under the bar of 85%) and 16 of 20. Its other
survivors are those of mut_s2_base above. The engine's rerun (c2_mut_engine_s2b) was stopped
before it ended, so the engine's second draw has not been repeated on the new engine bench.

Probe runs
----------

``tests/probes/run.sh`` copies the RTL, the bench and the cases to ``/tmp``, applies the
patches it is given and runs the eleven bench runs from a random start (``bench-random``, seed
1). The probes only count, except ``collector_count.patch``, which is the collector mutation
above. probe-1 and probe-2 were made on the RTL and bench of dd74fd9, and probe-3, whose
``probes.patch`` also counts the cycles in which a collector's next group waits for queue
space or a credit, on those of e31fc2a. probe-4 and probe-5 (``PROBE_WORK=... THREADS=2
tests/probes/run.sh`` with the patches listed, 7 minutes each, on a09032a with the patch of
058fbf0) count at every group start the groups already in the local queue and, for a remote
group, the credits left. The eleven runs give the south-west collector 1,580, 17,041, 2,443 and
0 starts with 0 to 3 groups queued and 768 remote starts each with 1 and 2 credits (probe-4),
and with the ``:344`` mutation 56, 16,297, 4,711 and 0 (probe-5). The north-east and south-east
collectors start 240 and 720 groups onto a full queue, the waits that probe-3 counted.

=======  ==============================================  ==================================
Run      Patches                                         Result
=======  ==============================================  ==================================
probe-1  ``probes.patch``                                every run passes, figures above
probe-2  ``probes.patch``, ``collector_count.patch``     every run passes, deepest queue 13
probe-3  ``probes.patch``                                every run passes, deepest queue 10
probe-4  ``probes.patch``, ``queue_margin.patch``        every run passes, south-west queue
                                                         at most 2 at a group start
probe-5  ``probes.patch``, ``queue_margin.patch``,       every run passes, south-west queue
         ``mutants/to_local_sw.patch``                   at most 2 at a group start
=======  ==============================================  ==================================

Hand runs on the current RTL and bench (``tests/probes/mutant.sh``, 1f65f7c with the bench of
332d3ce; the last two with the patches of db6b524):

=====================  ===================================================================
Patch                  Result
=====================  ===================================================================
none                   all eleven runs pass
collector_count_se     ``workload`` and ``quadrants`` fail on the frame schedule
east_quiet             ``workload`` and ``quadrants`` fail on the frame schedule
group_end_ne           ``workload``, ``sizes``, ``status`` and ``quadrants`` fail on the
                       frame schedule
saturation_east_3      ``quadrants`` fails on 8 beats of the border frame
drain_wait_one_tile    all eleven pass, every frame's schedule unchanged
credit_quiet           all eleven pass
to_local_sw            all eleven pass
start_sw               all eleven pass (a09032a, 5 min 20 s with the build)
=====================  ===================================================================

Pixel hold
----------

``engine_control.sv:135`` (``tile_begin`` stuck at 1 in ``loaded_q``'s clear, so the flag is
never set) and ``:152`` (``state_next != STATE_IDLE`` inverted in ``pixel_hold``) both sit in
the south-west engine. Proof ``pixel_hold`` (``tests/proofs/pixel_hold.sv``, run from
``tests/proofs/prove_top.sh``) keeps the mutant's ``pixel_hold``, its port stage copy and its
``loading`` beside the real tile reader, engine port stage and engine front (input registers,
registered reset, ``engine_control``, input gate and ``engine_input``). It asserts that the
reader sees the RTL's hold in every cycle in which it holds a beat, and that no beat reaches
the engine where the mutant's ``loading`` differs, so every other register follows the RTL.
The induction rests on invariants that tie the reader's row and word to the beats it has sent
and holds, and those to the engine's beat count across the two register stages. The reader's
first beat leaves five cycles after its ``tile_begin``, the first cycle in which the
``:152`` mutant's hold is low again at the reader, so there is no cycle to spare.

The harness takes from the rest of the design: the first cycle is in reset and all resets are
the core's one reset, which the engine's units take one register later; a tile begins only
while the reader and the engine are idle with no start on its way (the sequencer waits for
every running engine's ``tile_done``); the row pass ends only after the tile's last beat (the
read side issues row vector v only once ``rows_loaded`` exceeds v). These are argued, not
proved. The map's words, the other passes' ends, ``finished`` and the buffers' busy flags are
free.

The neighbouring wrong statements (the hold compared one cycle earlier for ``:152``, the two
``loading`` flags compared in every cycle for ``:135``) need a whole tile of 968 beats before
they fail. A bounded check of that depth did not end within 900 s, so these two are refuted on
a copy of the reader and the input unit with two-row tiles (``tile_reader_short.sv``,
``engine_input_short.sv``, written by ``prove_top.sh``).

==========================  ==========  ==================================================
Run (``prove_top.sh``)      Result      Note
==========================  ==========  ==================================================
pixel_hold_loaded           proved      induction at depth 8, about 10 s
pixel_hold_loaded_bad       refuted     step 55, ``loading`` differs after the last beat
pixel_hold_state            proved      induction at depth 8, about 9 s
pixel_hold_state_bad        refuted     step 64, the stale hold meets the first fetch
==========================  ==========  ==================================================

These four ran from ``prove_top.sh`` alone, after the set-up that ``prove.sh`` does (49 s in
all). The whole ``make proofs`` with them was not run, and the mutant check was not redrawn,
so the command's figures above still count both as survivors. An attempt with the PDR engine
and no written invariants did not end within 900 s.

Schedule cones
--------------

``exposure_collector.sv:346`` (``building || can_start`` stuck at 1 in the south-west
collector) changes nothing as long as that collector never has to wait to start a group, and
``:344`` (its local queue taking every group) changes only the west banks' busy cycles and
exposure columns 0 to 9. The earlier answer rested on the tile pass's schedule being the same in
every frame of a map size, which the bench's frames showed but nothing proved. Three proofs in
``tests/proofs/prove_top.sh`` now prove the data's part of that claim, and a fourth covers
part of what the units keep between passes.

* ``start_cone_sw`` reads the whole top at bit level, with the macros' read data free, the map
  size cut at the ring crossing and the sequencer's other inputs (frame start, intake written,
  dose written, largest change, clamped count, threshold, iteration limit, readout done, clear
  done) cut at its ports. It traces the fan-in of the south-west collector's ``pop`` through
  every register and requires it to reach no port but ``clk``, ``rst_n``, ``scan_en`` and the
  cut nets, and no macro output. Proved. Its neighbour ``start_cone_sw_bad`` cuts only the map
  size, which is the old claim, and is refuted: the fan-in then reaches ``shot_data``,
  ``shot_valid``, ``dose_ready``, the ring ports and the macros' read data, through the
  intake's end, the readout and the dose pass's convergence.
* ``tile_phase``: from ITERATION to the end of DRAIN the sequencer reads none of those cut
  inputs. Two copies in the same free state, with the map size, the engines' flags, the
  exposure's idle flag and the reset in common and every other input on their own, are in the
  same state one cycle later. Proved for every state. With DECIDE taken in, it is refuted.
* ``pointer_range``: every collector's FIFO pointers stay below 20 and its local queue's read
  selects below 3. The two array reads in the cone therefore never go beyond their last entry,
  where the elaboration leaves the value undefined and the cone takes it as 0. Proved by
  induction. A read pointer that stays below 19 is refuted.

So within a tile pass the south-west collector's starts are a function of the map size, the
resets, ``scan_en`` and the units' state when the pass begins. No shot record, ring beat, kernel
coefficient, ``dose_ready`` pattern or memory content enters. ``scan_en`` is 0 in mission mode
(interface, Scan). When the sequencer enters ITERATION the engines, tile readers, collectors,
crossings and exposure sides are idle, and what they keep from earlier passes is the FIFOs'
and queues' pointers and the contents of entries that are not valid. For the exposure sides
this is proved: ``history_side`` starts two copies of a side quiet with free pointers and
contents and gives them the same requests but for their data and words. They grant, return
credits and read busy in the same cycles (proved by induction; the claim that their banks also
take the same words is refuted, as it must be). The same claim for a collector, whose beat FIFO
and local queue are matched entry by entry from each read pointer, was written as a harness but
its induction did not end within 900 s, with the SMT engine or with PDR, so it is not kept.
For the collectors, and for the engines and tile readers, it stays argued from the RTL: a
queue's timing depends on its count, not on where its entries sit, and the engines' and readers'
counters restart at each tile's, pass's or drain's start (the input unit's row count returns to
0 after a tile's 44 rows). Given that, every tile pass of a map size runs one schedule, and the
bench runs all four sizes. probe-4 counts the south-west collector's groups already in its
local queue at every group start over the eleven runs: 1,580 starts with 0, 17,041 with 1,
2,443 with 2 and none with 3, and its 1,536 remote groups find 1 or 2 credits, never 0. It never waits, so its ``pop`` equals the mutant's in every cycle, and no port of
``fec`` can show ``:346``.

For ``:344``, ``schedule_cone_local_sw`` runs the same cone on a copy with the mutation in the
south-west collector, with the exposure's idle flag, every collector's ``pop`` and the
engines' holds as roots. Proved, and refuted with only the map size cut. The hand run
``to_local_sw`` therefore shows the mutant's schedule for every frame of each size: every
frame keeps its recorded figure, so the dose pass starts in the same cycle, and probe-5 finds
the mutant's local queue never holding 3 groups at a group start, so no group is lost to the
queue's two-bit count. The extra groups are those of the south-west engine's second tile column
that go east, pairs 49 to 52 (east group 0) and pair 53 alone (east group 1, places 1 to 3
zero). With their own bank, word and half they land in west groups 0 and 1 of the same
exposure row, that is columns 0 to 9, and add 0 to columns 10 to 15. A west lane reads map
pixel c from exposure column c + 10 (group w + 1 from place 1 on, and place 0 of group
w + 2), and the clear empties every word before the next iteration, so these columns never
reach a dose. This last step is argued from the RTL and not proved.

=============================  ==========  ==============================================
Run (``prove_top.sh``)         Result      Note
=============================  ==========  ==============================================
start_cone_sw                  proved      16,695 bit-level objects in the cone
start_cone_sw_bad              refuted     ports and macro bits listed above
tile_phase                     proved      one step from a free state
tile_phase_bad                 refuted     DECIDE taken in
pointer_range                  proved      induction at depth 4
pointer_range_bad              refuted     the read pointer reaches 19
schedule_cone_local_sw         proved      16,693 bit-level objects in the cone
schedule_cone_local_sw_bad     refuted     the same ports as start_cone_sw_bad
history_side                   proved      induction at depth 2, about 1 s
history_side_bad               refuted     the two banks take different words
=============================  ==========  ==============================================

The whole ``make proofs`` ran with these ten, all 44 lines PASS, in 10 minutes (9 min 59 s,
on the proofs of this section's commit). The schedule cones take about 50 s each and the rest
of the ten a few seconds. ``make -f tests/bench.mk bench`` on the RTL passes all eleven runs
(5 min 50 s with the build, one thread). The mutant check was not redrawn, so the command's
figures for the seed-2 draw above still count both as survivors.
