handoff-1: the hand-off views of both revisions
===============================================

``make handoff REVISION=base`` and ``make handoff REVISION=eco`` write each revision's views
to ``build/handoff/<revision>/``: the GDS, the netlist, the parasitics of each corner, the
top's abstract, a timing model at SS, TT and FF, and the constraints of both modes standing
alone. The base run read fec-38 (the hand-off target at ``5314bdd``), the ECO run fec-eco-1
(at ``659b9de`` with the hand-off target merged). Both ran with two threads beside a sign-off
run, and neither reran a layout stage.

================================  ==============  ========================
Step                              base            eco
================================  ==============  ========================
Timing model and abstract, SS     27 s, 3.1 GB    27 s, 3.1 GB
Timing models, TT and FF          24 s each       26 to 27 s
Constraints resolved, func        455 s, 5.1 GB   477 s, 5.1 GB
Constraints resolved, shift       352 s, 4.5 GB   372 s, 4.5 GB
Read back, func and shift         about 200 s     about 230 s
Whole target                      about 21 min    18 min 38 s, peak 5.1 GB
================================  ==============  ========================

The three SPEF files are the flow's one extraction, since the kit has one set of RC rules.
Each timing model comes from a session that loads its own corner only, with the engines'
model of that corner, from the layout's constraints without the port driving cells. The layout
tool warns that such a model leaves out exceptions given with ``-through`` or ``-to`` (the
scan outputs' multicycles and the bounds between the clocks), so the model may be tighter than
the block there.

Standalone constraints
----------------------

The layout's constraints place the port budgets from the mean clock arrival at the port
registers, through a helper of the sign-off command. The hand-off files carry the resolved
reference register instead, and read in a fresh timer session without the helper. Each was read
back without a message, wrote out to the same constraints again, and gave the same worst slack
in every path group and corner as the original (ps, the timer on the flow's parasitics):

==============  ======  ======  ======  ======  ======  ======
Mode, revision  Setup                   Hold
--------------  ----------------------  ----------------------
\               SS      TT      FF      SS      TT      FF
==============  ======  ======  ======  ======  ======  ======
func, base      24.11   140.48  201.48  31.31   18.05   9.12
func, eco       23.51   140.48  201.48  31.31   18.41   9.12
shift, base     242.71  383.58  441.17  33.25   18.05   10.27
shift, eco      242.68  383.55  441.15  33.76   18.41   10.00
==============  ======  ======  ======  ======  ======  ======

The timer prints a warning about the clocks' common period in the original session only. Its
cause has not been found; the constraints that both sessions write out are the same, and so are
the slacks. The target was also seen to fail on a misspelt port, on a
changed uncertainty in the handed-over file alone and in both files, and on a file that sources
the helper.

What is not covered: the timing models are not compared with flat timing, and the
standalone constraints pick one reference register for all three corners (within 0.7 ps of
each corner's mean), where sign-off picks one a corner.

handoff-2
---------

The same two targets on fec-40 (the base with the STATUS fix) and fec-eco-5, at ``6d13d94``,
each on four threads at low priority beside the top's whole sign-off run: 16 min 10 s (base)
and 16 min 24 s (eco), neither rerunning a layout stage. Every file of the list above was
written, and each standalone constraint file read back without a message and gave the worst
slacks of the table above to the hundredth of a picosecond in both modes and revisions (func
setup at SS 24.11 ps base and 23.51 ps eco, hold at FF 9.12 ps). The eight cells of the fix
sit in the ring domain, where no worst slack of a group lies.
