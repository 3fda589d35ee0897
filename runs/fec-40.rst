fec-40: the STATUS fix as a patch on the routed base
====================================================

.. image:: fec-40.png

fec-40 is the base top at ``8dd1e15``, built from an empty folder with ``make gds LEVEL=fec
B=build/flow/fec THREADS=8`` (18 minutes) and the engine of tile_engine-15. Synthesis reads
the RTL as frozen, which is ``rtl/`` with ``flow/fec/status_fix.patch`` taken out, so every
stage up to the routed repair is fec-38's: the placed database has fec-36's sha256
``478def376c84...`` and setup +8.3 ps at SS, and the routed one +35.65 ps at SS and +11.15 ps
of hold at FF, as in fec-38.

The new stage ``5_4_status_fix`` then takes in the fix that fec-39 could not place well as a
new run. It masks bit 1 of a STATUS read with the core's busy copy at the ring stop's exit
register, over the QN pins of the entry register's valid, write, response and address flops::

    status fix: 8 cells at the exit register, D was _048569_
    status fix: 0 router violations, 29 nets routed again, 0 without wires

==================================  ===========================  ===========================
Figure (flow's extraction)          fec-38                       fec-40
==================================  ===========================  ===========================
Cells added by the fix              none                         8 (4 + 1 AND4, INV, OR4,
                                                                 OA21), none moved
Setup at SS, hold at FF             +35.65 ps, +11.15 ps         +35.65 ps, +11.15 ps
Router violations                   0                            0
Final DEF sha256                    ``9028ffc5...``              ``eec3fe02...``
==================================  ===========================  ===========================

The stage took 12 s. The new cells stand at x = 357.6 to 359.2 um, y = 476.8 to 477.9 um,
beside the exit register. Their paths run in the ring domain, whose worst setup slack at SS
is over 4.9 ns.

Equivalence, ``make equiv LEVEL=fec EQUIV_STAGE=6_1_finish EQUIV_THREADS=4``: the fixed
RTL against its own netlist (``build/flow/fec_rtl/1_synth.v``) and that netlist against the
routed one, both EQUIVALENT, 4 min 34 s in all.

The overflow ECO built on it with ``make eco`` gives the figures of fec-eco-1 again: 64 cells
added, none moved, 13 resized, none removed, the overflow flop on
``clknet_leaf_163_clknet_region_west_middle`` and at position 96 of 463 on chain 64, loop
setup +30.4 ps at SS, hold +10.8 ps at FF, 0 router violations.

Own checks
----------

``make own-checks`` at ``6d13d94`` on fec-40, fec-eco-5 and the engine (16 minutes, at low
priority beside the top's sign-off run) passed every check but one:

* scan shift and capture, routed: top 128 of 128 chains intact (58,843 flops, longest 462),
  52,192 captures compared, 0 protocol findings; engine 16 chains, 6,156 compared; the ECO
  revision 128 chains (58,844 flops), 52,154 compared.
* SLVT share: top 16.4%, engine 13.9%, block 15.3%. Port register skew: top 25.9 ps at SS
  and 23.6 ps at FF, engine 21.9 and 8.7 ps (at most 30). Engine utilization 66.0% and 67.5%,
  and the engine array with channels of 9.96 and 9.99 um.
* Flat timing of the routed levels, func and shift at both corners: func setup +11.7 ps (slow),
  hold +8.1 ps (fast), as on fec-38.
* The four-state reset check, and the equivalence check of both routed levels and of the ECO
  netlist, every step EQUIVALENT.
* The summed IR drop could not run: it reads the top's figures from sign-off's ir check, which
  had not yet run in fec-signoff-4. It was run again after that check (below).

After fec-signoff-4 had written its report, ``make check-ir-sum PENDING=signoff/pending``
passed: 1.76% on VDD (top 1.50% + engine 0.26%) and 1.88% on VSS (1.63% + 0.25%), at most 3%.
With that, every own check passed on fec-40. fec-signoff-4 gives SIGNOFF PASS on this layout.
