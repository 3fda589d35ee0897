equiv-steps: the routed netlists proved equal to their RTL in steps
===================================================================

The project's equivalence check had given no answer on the routed top (``fec_routed_equiv``)
and on the ECO revision's final netlist (``fec_eco_equiv``): one job from the RTL to the
routed netlist, with both resets named, left 26,076 compare points undecided in the step from
the synthesized to the routed netlist (1,200 s and 1,500 s, fec-eco-2), and the same with the
cloned clock gates taken as enables (1,800 s, after fec-eco-3). The engine's routed netlist
was proved in that one job.

What was tried
--------------

Each job below compares one netlist with another, gate for gate, with no hints and no reset,
on two threads, on the databases of the base build (fec-38's flow) and of the ECO revision
(fec-eco-1, rebuilt unchanged in CI), while the whole sign-off run fec-eco-4 ran beside it.
The synthesized netlists are the flow's ``1_synth.v`` with the scan outputs taken off, as the
reference has them; the layout netlists are written from the stage's database without taps,
fill and scan outputs.

=====================================================  ===========  ======  =======
Golden against candidate                               Verdict      Wall    Peak
=====================================================  ===========  ======  =======
top: placed (3_3_place) against routed (6_1_finish)    equivalent   21 s    0.8 GB
top: synthesized against placed                        equivalent   57 s    0.9 GB
top: synthesized against routed                        equivalent   749 s   0.8 GB
ECO: synthesized (patched RTL) against final            equivalent   611 s   0.8 GB
top: RTL against synthesized, hints and resets         equivalent   33 s    2.7 GB
top: RTL against routed, the placed netlist added      no answer    497 s   9.3 GB
to the hints, resets named, bounded to 10 GB           (memory)
=====================================================  ===========  ======  =======

So the step that one job could not take, synthesized to routed, is proved alone, and faster
through the placed netlist. The check is now made in steps (``tools/equiv.mk``; the
project's tools README, Equivalence, gives them): the RTL against the synthesized netlist
with the synthesis stages as hints and the resets named, then the synthesized netlist against
the stage's netlist, optionally through an earlier stage (``EQUIV_VIA``). Every step must
end equivalent. The netlist steps hold from any start state, so together with the first
step they give the stage's netlist equal to the RTL from the reset.

By make, on the scripts of 56ad17c
----------------------------------

Two threads each (``EQUIV_THREADS=2``), the databases taken as built (``-o``). The engine's
two runs were made on the scripts just before ``EQUIV_VIA`` was added, which run the same
steps where it is not set:

====================================================================  =====================  ===========
Command                                                               Steps                  Wall
====================================================================  =====================  ===========
``make equiv LEVEL=tile_engine EQUIV_STAGE=6_1_finish``               15 s, 16 s             41 s
``make equiv LEVEL=fec EQUIV_STAGE=6_1_finish EQUIV_VIA=3_3_place``   27 s, 52 s, 19 s       2 min 3 s
the ECO's ``equiv`` as ``make eco-equiv`` calls it (patched RTL)      27 s, 612 s            10 min 54 s
``make equiv-bad LEVEL=tile_engine EQUIV_STAGE=6_1_finish``           not equivalent, 48 s   49 s
``make equiv-bad LEVEL=fec EQUIV_STAGE=6_1_finish``, same via         not equivalent, 34 s   47 s
====================================================================  =====================  ===========

The wall times include synthesis run again for the hints and the netlists' writing. Every
step ended EQUIVALENT (exit 0), the failing cases NOT-EQUIVALENT (exit 1): a gate of the
opposite function before the register of ``out_valid`` (engine) and of ``ring_out_data[0]``
(top), found in the layout step. The rows ``fec_routed_equiv`` and ``fec_eco_equiv`` leave
``signoff/pending``. CI runs the routed levels and the ECO's netlist this way, and
``make signoff``'s own checks do too.

Not run: a failing case for the ECO's steps (``make eco-equiv-bad``), and a failing case
planted in the synthesized netlist for the first step; that step is the job that ``equiv-bad``
refuted on the placed top before the check was split.
