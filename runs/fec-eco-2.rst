fec-eco-2: the overflow ECO rebuilt, its first whole sign-off run, and the reset checks
======================================================================================

The first whole sign-off run of ``signoff/fec_eco.toml`` on fec-eco-1 found that the ECO
netlist could not be read: eight new nets carried the name of the cell that drives them
(``eco_carry``, ``eco_overflow`` and six more), which Verilog does not allow. Sign-off's rtl,
structure, crossings, equiv, gatesim and frozen checks stopped on it. New nets now take the
prefix ``eco_net_`` (``flow/eco/common.tcl``), and ``make eco`` rebuilt the revision in 9 min
38 s on fec-38's routed database (``365f381``). The report is unchanged: 64 cells added, 0
moved, 13 resized in place, 0 removed, the overflow flop on
``clknet_leaf_163_clknet_region_west_middle`` and at position 96 of chain 64 (463 flops),
0 router violations, loop setup +30.4 ps at SS and hold +10.8 ps at FF by the flow. The final
netlist has no name shared by a net and a cell.

.. image:: fec-eco-2.png

The picture is drawn from the ECO's final DEF by ``scripts/layout_picture.tcl`` (placement
density, cells and macros). The new cells lie in the loop's fence and along the flag's path to
the ring crossing and are too few to show at this scale.

Sign-off run
------------

The top's levels check reads the engine's sign-off report, so the engine's sign-off ran whole
first on the same build folder: SIGNOFF PASS in 20 min 50 s at ``-j 8``.
``signoff run signoff/fec_eco.toml -j 8`` on the rebuilt ECO started at 10:59:48 and was killed
by the kernel's out-of-memory handler after 33 minutes. The sign-off's own process had grown to
48 GB while the drc check cut its GDS windows (502 of them written). Nothing else of size ran
on the machine (the mutant proofs of two side jobs, under 1 GB). In fec-signoff-3 the same
process held 24 GB at that point and peaked at 36 GB, so the ECO configuration costs its main
process about 11 GB more. The cause inside the command is not known. The checks that ended
before the kill:

.. code-block:: text

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 125 s
    PASS  structure    7 of 7 items passed, 170 s
    PASS  bench        16 of 16 items passed, 231 s
    PASS  design       14 of 14 items passed, 359 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 621 s
    PASS  crossings    7 of 7 items passed, 807 s
    PASS  placement    4 of 4 items passed, 1156 s
    FAIL  frozen       5 of 6 items passed, 1390 s
            fail listed: 15 frozen.except names that match no change: eco_*, _126572_, ...
    PASS  rtl          7 of 7 items passed, 1837 s

The frozen check keeps the clock tree, placement, pins, ports and outline of the base. Added
cells and cells resized in place change none of these, so their names in ``except`` matched
nothing, and the check refuses a name that matches nothing. Run alone
(``signoff run signoff/fec_eco.toml --only frozen -v -j 2``, 12 min), with the overflow register
and the base's fill under the new cells left in ``except``:

.. code-block:: text

    FAIL  frozen       5 of 6 items passed, 719 s
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass ports: 0 changes
            pass outline: 0 changes
            fail listed: 1 frozen.except names that match no change: FILLER_*
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=64 cells_removed=0 cells_resized=13 cells_moved=0 nets_rerouted=261

The check does not count fill, so ``except`` now holds the overflow register alone, the one
change of the clock tree. Run again on that list:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 671 s
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=64 cells_removed=0 cells_resized=13 cells_moved=0 nets_rerouted=261

The figures agree with the ECO's own report: 64 added, 0 moved (the goal's 64 of 200), 13
resized, 0 removed, 261 nets rerouted.

The whole sign-off has not been run again: it takes about four hours, more than was left in the
session, and it needs a machine where its main process can pass 48 GB or a cause found first.

Reset checks
------------

The four-state reset check now also reads every STATUS answer on the ring: all 32 bits must be
known, and OVERFLOW (bit 5) must be clear, since no sum can have reached full scale since the
reset. Runs on ``e16bc64``:

==============================================  ============================================
Run                                             Result
==============================================  ============================================
``bash tests/reset_x/run.sh`` (base RTL)        PASS, 40 shots, 2 STATUS answers known
``make eco-reset-x`` (patched RTL)              PASS
``make reset-x-gate`` (routed base netlist)     PASS, with the scan shift run, 31 s
``make eco-reset-x-gate`` (ECO netlist)         PASS, 1 min 22 s with the ECO's stamps
``make reset-x-gate-bad`` (resets skipped)      fails as it must, 6,393 errors
patched RTL, OVERFLOW without its reset         fails as it must: STATUS answer 2 unknown
patched RTL, OVERFLOW reset to 1                fails as it must: OVERFLOW set after reset
==============================================  ============================================

The gate-level runs take the routed netlists of the scan shift run (every cell on the kit's
models, without timing). The last two rows were made on a scratch copy under ``build/``.

Equivalence
-----------

The equivalence job of the top now names both resets (``rst_n`` and ``ring_rst_n`` low for 64
cycles, the core reset's minimum), as the check asked after the CI rehearsal on ``f89def6``.
With it the check lists 13,361 registers of the routed netlist that the reset sets. The run on
the routed top (``make equiv LEVEL=fec EQUIV_STAGE=6_1_finish EQUIV_MEMORY=30
EQUIV_WALL=1200``) still gave no answer: after 1,200 s at 16 GB, 26,076 compare points of the
last step from the synthesized to the routed netlist were undecided, and no relation between the
registers was found. The ECO netlist's run (``make eco-equiv EQUIV_MEMORY=24
EQUIV_WALL=1500``, made beside the base's last minutes and the frozen check) ended the same way
after 1,500 s, with 26,076 compare points undecided. Neither netlist is proved by the project's
check, so ``fec_routed_equiv`` and ``fec_eco_equiv`` stay open. Sign-off's own equiv check
passed on the ECO netlist (6 of 6 items) before the kill. What the undecided points have in
common has not been looked into; ``eqcheck open`` on the job would list them.

Not run
-------

The whole sign-off of the ECO revision to its end, the mutant redraws on the merged bench and
proofs, and a CI rehearsal of the changes of this run (the reset checks added to CI, the named
resets in the equivalence job).
