Mutant runs
===========

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them. The draw follows each expression's own
text, so a survivor comes back in every draw until a test catches it. At the engine level the
top's bench runs with the mutant in the north-west engine only, beside the engine's own bench
(``tests/engine``). Only the top's bench counts at a release, so the engine's figure by that
bench alone is given too.

=============  ==============  =======  ============  ==============  ======================
Level          Run             Commit   All caught    Control caught  Top bench alone
=============  ==============  =======  ============  ==============  ======================
fec            first draw      8e5935f  24 of 30      16 or more      
fec            second draw     222f6ea  26 of 30      17 of 20        
tile_engine    first draw      ec1b557  26 of 30      19 of 20        
fec            third draw      f1aa2ea  25 of 30      passed          
tile_engine    tile_engine-10  cd731d5  26 of 30      19 of 20        
fec            c2_mut_fec      dd74fd9  26 of 30      18 of 20        
tile_engine    c2_mut_engine   b2652cd  28 of 30      20 of 20        26 of 30, 16 of 20
tile_engine    c2_mut_engine2  8edd60f  28 of 30      20 of 20        27 of 30, 16 of 20
fec            c2_mut_fec2     8edd60f  26 of 30      18 of 20        
=============  ==============  =======  ============  ==============  ======================

tile_engine-10 is the engine's whole sign-off run of that run record. The c2 runs are the
output folders of ``--only mutants`` runs. RTL and benches were the same at cd731d5 and
dd74fd9, and c2_mut_fec2 ran at 0c8b1cb, whose RTL and benches are those of 8edd60f. The first top draw left six survivors, and the ``quadrants`` and
``status`` runs were added for them. They catch an inverted dose-lane start, a CLAMPED copy
outside the decision state and a lost reset on an exposure side's remote write pointer. The
sequencer's registered intake clear stuck at 1, a survivor at f1aa2ea, is caught since the
bench sends a START at every ring edge after a core reset (``core_reset`` in c2_mut_fec).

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
six. No port of ``fec`` can show them.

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

Probe runs
----------

``tests/probes/run.sh`` copies the RTL, the bench and the cases to ``/tmp``, applies the
patches it is given and runs the eleven bench runs from a random start (``bench-random``, seed
1). The probes only count, except ``collector_count.patch``, which is the collector mutation
above. Both runs were made on the RTL and bench of dd74fd9.

=======  ==============================================  ==================================
Run      Patches                                         Result
=======  ==============================================  ==================================
probe-1  ``probes.patch``                                every run passes, figures above
probe-2  ``probes.patch``, ``collector_count.patch``     every run passes, deepest queue 13
=======  ==============================================  ==================================
