fec-eco-1: the overflow ECO on the routed top
=============================================

The ECO revision saturates each pixel sum at full scale and adds the sticky OVERFLOW bit to
STATUS (specification, Revisions). ``make eco`` builds it from the base's routed database
(fec-38, ``build/flow/fec/6_1_finish.odb``) and the patched RTL (``eco/rtl.patch`` applied by
``make eco-src``), in stages of their own: ``eco_1_synth`` synthesizes the patched RTL by the
flow's own rule, ``eco_2_patch`` edits the routed database, ``eco_3_route`` routes the changed
nets incrementally, ``eco_4_repair`` times both corners on extracted parasitics, and
``eco_5_finish`` fills and writes the DEF, netlist, SPEF and database, then the GDS. The run
was made on a copy of fec-38 at ``659b9de`` and took under 10 minutes from an empty ECO folder
(the GDS merge 6 of them). A second ``make eco`` rebuilt nothing.

The patch
---------

Copying the changed registers' whole logic from the patched netlist would bring in 834 cells
(the select and the 40-bit adder), against the bound of 200, so the patch works on the base's
own nets. The stage reads them by register and pin, and fails where one is missing:

* the carry out of bit 39, from the adder's own inverted carry into bit 39 and the two bit-39
  inputs (three gates and one strong buffer to the ORs);
* one OR with the carry at each root of the 40 sum bits, before any repair buffer, so that the
  sum register, the bypass and both write-data registers see the saturated value. Seven bits
  had two roots, since the base's repair had cloned their drivers, so there are 47 ORs;
* the sticky register ``u_intake.u_loop.overflow$_DFFE_PP_``, named as synthesis names it in the
  patched netlist, with its set and clear gates, on the clock leaf of the loop's own registers
  and on the intake's scan chain;
* the snapshot's reserved bit loads the flag in place of the constant, through six repeaters
  over about 507 um to the ring crossing.

13 cells on the sum's path took a lower threshold voltage in place. Nothing else moved.

From ``reports/eco.rpt``::

    added      64
    moved       0
    resized    13
    removed     0
    added + moved   64  (bound 200)
    fill: 236 base fill cells removed under new cells, 42 new fill cells
    router violations: after the patch 0, no repair round

    New register u_intake.u_loop.overflow$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
      clock net   clknet_leaf_163_clknet_region_west_middle
      scan chain  64 (scan_in[64] to scan_out[64]), position 96 of 463

Timing
------

The flow's figures, on its own extraction (sign-off has read the routed top about 12 ps
worse than the flow):

=======================================  ==========  ==========
Figure                                   fec-38      fec-eco-1
=======================================  ==========  ==========
Loop setup at SS (``u_intake.u_loop``)   +88.7 ps    +30.4 ps
Design setup at SS                       +35.6 ps    +30.4 ps
Design hold at FF                        +11.1 ps    +10.8 ps
=======================================  ==========  ==========

The loop's worst path moves from ``select_file[1]`` to ``write_data[49]`` onto
``select_file[3]`` to ``write_data[46]``, through the carry and the saturation OR. The flag's
path into the snapshot has +219.2 ps of setup and +54.9 ps of hold.

Checks
------

* ``make eco-scan-sim``: every chain shifts intact at gate level (128 chains, longest 463, 52,154
  captures compared).
* ``make eco-equiv`` (the equivalence check of the ECO netlist against the patched RTL) gave no
  answer: it ran out of memory at 3 GB, the share it had beside a sign-off run. It has not run
  with the 30 GB that the routed top needs, so the ECO is not yet proved equivalent. A one-off
  SAT comparison of the 122 changed registers' next-state logic against the patched netlist
  passed in 16 seconds and caught a copy with one OR turned into an AND; it is not part of the
  repository.
* ``signoff validate signoff/fec_eco.toml`` passes, and ``--only design`` passes with the
  patched design file. The ECO's sign-off (frozen, slack, drc and the rest) has not run.
