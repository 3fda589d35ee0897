Accumulate loop: placed slack before and after restructuring
============================================================

The accumulate loop in ``u_intake.u_loop`` is the block's one-cycle loop. The
plain version (``rtl/top/accumulate_loop.sv`` as of ``0c55a7e``) compares the
shot in the add stage with the three sums in flight, selects one of them or
the file register by priority, and adds the area, all in one cycle. The
restructured version (``0496d4f``, the same ports and cycles) compares the
next shot one stage earlier and registers a one-hot select, so the loop holds
only an AND-OR select from registers and the 40-bit add. The next stepping
puts the saturation (about 100 ps) into this loop, so it must keep 130 ps of
placed slack at SS.

Paths
-----

The loop report of the flow (``reports/3_3_place.loop`` and ``.loop_slack``)
times every path that ends on a data pin of a ``u_intake.u_loop`` register
and starts on a loop register or a file register (``u_intake.file_data``),
and the paths from the loop's write data into the regfiles' ``wdata_in``.
The worst loop paths are of two kinds:

* plain: ``add_row`` through the pixel compare and the priority select into
  the adder and ``write_data`` (or ``sum_q``);
* restructured: a select register (``select_sum`` or ``select_file``, 40
  loads behind two buffers) through the AND-OR select and the adder into
  ``write_data``.

The write into the regfiles has over 360 ps in every run.

Region and margin
-----------------

Both loops were placed with what the flow now does for the loop:

* The loop's registers, the file registers and every gate that serves only
  them (found by their fan-in cones at the macro stage) are fenced in an
  exclusive region 12 um wide, 2 um west of the regfile stack and centred on
  it, sized for 45% use. Repair buffers on the fence's own nets join it
  before legalization. About 250 um2 stay free, against some 21 um2 for the
  ECO's 60 cells. Port regions are cut around the fence, because the
  legalizer places nothing in overlapping regions (DPL-0036 on all 1,256
  fence cells in the first attempt).
* ``constraints/fec_loop_margin.sdc`` bounds the loop's data pins at 500 ps
  in synthesis (through ``constraints/fec_synth.sdc``) and during setup
  repair at placement. The bound is taken off before every report, and
  sign-off's mode files never read it.
* Setup repair goes on past the missed clock and closes every end within
  reach (a hook of the layout tool), since it otherwise stops at the top's
  worst end and leaves the loop's ends short of their bound.

The floorplan check now holds the fence to this: every member inside it,
every regfile within 5 um east of it, and room for 60 cells of 0.35 um2.
``make check-floorplan-bad LEVEL=fec`` plants a member outside, a regfile
moved 30 um away and a fence filled with decap cells
(``tests/cases/floorplan_bad/fec``), and each of the three items fails on
fec-3's database while the plain check passes it.

Results
-------

Both runs read the RTL of ``c850f03`` from an export in the build folder,
with the engines' views of tile_engine-4; the plain run replaced only the
loop's file. Slack is at SS with ideal clocks.

===============================  ============  =============
Figure                           Plain         Restructured
===============================  ============  =============
Run                              fec-3-plain   fec-3
Worst loop slack                 -27.8 ps      +177.5 ps
Regfile write slack              +378.7 ps     +363.9 ps
Fence cells                      1,861         1,483
Fence area, free area            602, 296 um2  511, 248 um2
Top WNS                          -459.0 ps     -594.6 ps
===============================  ============  =============

The restructured loop gains 205 ps, and meets the 130 ps with 47 ps to
spare. The plain loop misses the clock itself, so it could not take the
saturation at all. The worst restructured path, from the run's loop
report::

    u_intake.u_loop.select_sum$_DFF_P_/QN (SDFHx1)             68.03
    rebuffer7988, rebuffer61642 (fanout 14 and 15)            122.82
    select and adder, 9 cells (all but one SLVT)              467.61
    _153927_/Y (AND2x2, the write data's row-pair gate)       505.08
    u_intake.u_loop.write_data[79]$_DFF_P_/D                  507.03
    required (uncertainty 22 ps, setup 34.2 ps)               684.50
    slack                                                     177.47

How we got there, with the restructured loop unless the row says otherwise:

===========================================================  =======  ===========
Change                                                       RTL      Loop slack
===========================================================  =======  ===========
No fence, no bound (fec-2's database)                        c5e5d40  -42.0 ps
Fence, 560 ps bound in synthesis only                        8e5935f  +17.4 ps
Fence, 560 ps bound in synthesis only, plain loop            8e5935f  -27.4 ps
Fence, 560 ps bound in synthesis and repair                  8e5935f  +122.1 ps
Fence, 560 ps bound in synthesis and repair, plain loop      8e5935f  -8.0 ps
Fence, 540 ps bound in synthesis and repair                  c850f03  +115.1 ps
Fence, 540 ps bound, repair closing reachable ends           c850f03  +121.6 ps
Fence, 500 ps bound, repair closing reachable ends           c850f03  +177.5 ps
Same, plain loop                                             c850f03  -27.8 ps
===========================================================  =======  ===========

Without the fence the loop's cells spread along the 300 um of the intake's
port region, and three buffers on one file register cost 180 ps. With the
fence but a bound in synthesis alone, placement's repair gave the margin
back to area and leakage (the path came out in LVT and RVT, 17 ps of slack).
The bound in repair was then worth 105 ps, and closing the reachable ends
and the tighter bound another 55 ps.

What is open
------------

The figures rest on ideal clocks and the regfile's typical-only view, so
they are estimates. The clock tree, the early macro clock that the plan
gives the regfiles, and routing are still to come. The select registers
each drive 40 bits through two buffers (about 55 ps); a copy of each select
register for each half of the word would take most of that back, if the
margin shrinks after the tree. The tighter bound costs little: the fence
held 1,441 cells at 540 ps and 1,483 at 500 ps.

Routed, in both revisions
-------------------------

On the routed top the loop kept its margin through the clock tree and routing, and the
overflow ECO (fec-eco-1) spent most of it. The figures are the flow's, on its own extraction at
SS with the clock tree built:

================================  ==========  ==================================================
Layout                            Loop slack  Worst loop path
================================  ==========  ==================================================
fec-38, base revision             +88.7 ps    ``select_file[1]`` to ``write_data[49]``
fec-eco-1, ECO revision           +30.4 ps    ``select_file[3]`` to ``write_data[46]``
================================  ==========  ==================================================

The ECO's path adds the carry out of bit 39, a strong buffer to the 47 saturation ORs and the
OR itself, about 58 ps, against the plan's estimate of about 100 ps.

At sign-off
-----------

The sign-off command's timing check writes the setup slack of every timing end into its
session's table (``timing/func/SS/sta.tsv`` in the run's folder), from its own extraction at SS
in the functional mode. The loop's worst end is the least slack of the ends in
``u_intake.u_loop``:

================================  ==========  ==================================================
Run                               Loop slack  Worst loop path
================================  ==========  ==================================================
fec-signoff-3, base (fec-38)      +96.5 ps    ``select_file[1]`` to ``write_data[49]``
fec-eco-3, ECO revision           +42.8 ps    ``select_file[1]`` to ``write_data[16]``
fec-eco-4, ECO revision           +42.8 ps    ``select_file[1]`` to ``write_data[16]``
fec-signoff-4, base (fec-40)      +96.5 ps    ``select_file[1]`` to ``write_data[49]``
fec-eco-6, ECO revision           +42.8 ps    ``select_file[1]`` to ``write_data[16]``
================================  ==========  ==================================================

Sign-off reads the loop some 8 to 12 ps better than the flow in both revisions (+88.7 and
+30.4 ps). The ECO spends 53.7 ps of it, and the loop stays 19.8 ps above the worst path of the
design as a whole at sign-off (+23.0 ps at SS in fec-eco-3, +24.0 ps in fec-signoff-3).
On the patched base (fec-eco-6) the loop reads +42.8 ps again, and the design as a whole
+24.0 ps.
