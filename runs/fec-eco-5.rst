fec-eco-5: the overflow ECO on the patched base
===============================================

The base's routed database now holds the STATUS fix (fec-40), and the ECO revision's RTL is
``rtl/`` with the fix and ``eco/rtl.patch``. ``make eco`` at ``8dd1e15`` built the ECO again
on fec-40, from the patched RTL's synthesis to the GDS, in 9 minutes on four threads beside
the base's equivalence check. The patch found the base's nets by the same names, since the
STATUS fix touches only the ring stop's exit register::

    Cells against the base (top-level instances, fill apart)
      added      64
      moved       0
      resized    13
      removed     0
      added + moved   64  (bound 200)
      router violations: after the patch 0, no repair round

    New register u_intake.u_loop.overflow$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
      clock net   clknet_leaf_163_clknet_region_west_middle
      scan chain  64 (scan_in[64] to scan_out[64]), position 96 of 463

======================================  ==========  ==========
Figure (flow's extraction, ps)          fec-eco-1   fec-eco-5
======================================  ==========  ==========
Loop setup at SS                        +30.4       +30.4
Design setup at SS                      +30.4       +30.4
Design hold at FF                       +10.8       +10.8
======================================  ==========  ==========

Counted against fec-38, the routed base before the fix, the ECO revision adds 72 cells: the
eight of the STATUS fix and the 64 of the overflow ECO.

Checks
------

* ``make own-checks`` at ``6d13d94`` (fec-40's record): the ECO's final netlist equals the
  patched RTL in both steps of the equivalence check, and its 128 chains shift intact at gate
  level (58,844 flops, longest 463) with 52,154 captures compared.
* ``signoff run signoff/fec_eco.toml --only frozen,goals --out build/signoff/fec_eco_frozen
  -j 2``, at low priority beside the base's whole run, 13 minutes::

      PASS  frozen       6 of 6 items passed, 799 s
              note: clock_tree: frozen.except allows 1 changes
      ERROR goals        1 of 4 items passed, 0 s
      figures: eco_cells_added_or_moved=64 eco_cells_resized=13 eco_cells_removed=0

  The frozen check compares with the patched base's final DEF, so the eight cells of the
  STATUS fix are not counted again. goals ended in an error because a partial run measures
  none of the lock's other figures (bench cycles, intake, die area); the ECO's own goal, 64
  against at most 200, was met. This is a partial run, not a sign-off.
* Not run on fec-eco-5: the ECO revision's whole sign-off run.
* ``make handoff REVISION=eco`` wrote its views (handoff-2).
* ``signoff run signoff/fec_eco.toml --only slack,electrical,clocks --out
  build/signoff/fec_eco_timing -j 8``, started once fec-signoff-4 had ended, was stopped after
  45 minutes, when its mission-mode timing sessions at SS, TT and FF had written their reports
  and before the shift-mode sessions and any verdict. Worst slacks of those reports (sign-off's
  own extraction), with no violated path in any of them:

  ======  ==========  ==========
  Corner  Setup       Hold
  ======  ==========  ==========
  SS      +24.0 ps    +33.4 ps
  TT      +135.8 ps   +18.6 ps
  FF      +193.6 ps   +10.1 ps
  ======  ==========  ==========

  The loop's worst end at SS is ``select_file[1]`` to ``write_data[16]`` at +42.8 ps, as in
  fec-eco-4. These are report lines of a partial run, not a verdict of the slack, electrical
  or clocks checks.
