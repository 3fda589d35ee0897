Mutant runs
===========

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them.

=============  ==========  ==============  ==================
Level          RTL         All caught      Control caught
=============  ==========  ==============  ==================
fec            8e5935f     24 of 30        passed (16 or more of 20)
fec            222f6ea     26 of 30        17 of 20
tile_engine    ec1b557     26 of 30        19 of 20
fec            f1aa2ea     25 of 30        passed
=============  ==========  ==============  ==================

The first top draw left six survivors over all modules. The ``quadrants`` and ``status`` runs
were added for them: a full map in which all four dose lanes clamp, with the south-west lane
alone holding the largest change in the second iteration, and a six-iteration frame whose
STATUS figures are read in every iteration. They catch an inverted dose-lane start, a CLAMPED
copy outside the decision state and a lost reset on an exposure side's remote write pointer.
The last catch is fragile: the pointer is off in one cycle of 32, and a change of the RTL's
latency by a few cycles can move the reset sweep off it.

Survivors of the draw at ``222f6ea``, with why no port shows them. None was tried by the
prover, which cannot model the design's memories.

* ``kernel_store.sv``, bit 4 of ``32 - read_frequency`` stuck at 0: that branch serves
  frequencies 17 to 31, where the difference is 1 to 15 and bit 4 is always 0.
* ``exposure_collector.sv``, ``head_valid`` left out of the queue count: the hold rises one
  entry later, and the deepest count seen in any run is 10 of 21.
* ``engine_output.sv``, ``out_pair[3]`` inverted in cycles without a beat: the top reads
  ``out_pair`` only with ``out_valid``.
* ``exposure.sv``, the east side taken as quiet: the east side was quiet by the end of the
  drain count in every run, so the dose pass starts at most a cycle early.
* ``sequencer.sv``, a bit of ``tile == 3`` inverted: it only shortens the launch loop for tiles
  that no engine runs.
* ``row_flush.sv``, ``zero_row < MAP_PIXELS`` stuck at 1: the compare is always true while the
  term counts.
* ``engine_control.sv``, ``loaded_q`` never set: it only changes ``pixel_hold`` after a tile's
  last pixel beat, and the tile reader sends exactly 44 x 22 beats a tile.

The collector and east-side notes rest on counts from a probe run, not on a proof.

The long-path fixes after ``222f6ea`` moved the top's draw. At ``f1aa2ea`` it catches 25 of 30:
the survivors are the kernel store, collector, engine output and east-side ones above, and the
sequencer's registered copy of the intake's clear (``intake_clear`` stuck at 1), which only a
START in the first cycles after a core reset can show. It stays in the pending list until the
bench gets that case.
