tile_engine-9: the engine routed, to GDS and through sign-off
==============================================================

The engine now goes through the whole back end: the clock tree stage, global
route with repair on its wires, detailed route, rounds of repair on extracted
parasitics, fillers, the final DEF, netlist and SPEF, the GDS merge by
KLayout, and the views for the top from the final database. The flow is that
of ``23ea42d`` on the engine RTL of ``c850f03``, run with ``make gds abstract
LEVEL=tile_engine THREADS=6`` from an export of the commit, once into
``build/flow/tile_engine-9`` and once into ``build/flow/tile_engine``, which
gave the same DEF, netlist and GDS. Sign-off ran on the second
(``signoff run signoff/tile_engine.toml -j 6``, out ``build/signoff/b_tile_engine-9``).

.. image:: tile_engine-9.png

Clock tree
----------

The old stage hung each tile SRAM one buffer above the leaf of its feeding
registers. Most of those registers (the 128 write data bits) sit behind the
tile buffers' data-write gates, so the SRAMs ended up behind those gates, and
a read in a cycle without a buffer write got no edge. Equivalence had not yet
been run on a clock-tree netlist, so nothing had caught it. The stage now
looks for the SRAM's net only on the part of the tree that no clock gate
separates from the port. Each SRAM gets a buffer of its own beside its pin,
fed from the first net, going up from the leaf, that brings the pin 50 ps or
more ahead of the earliest feeding register.

The stage also puts a buffer on every port (sign-off's electrical check asks
for one), keeps the scan enable's buffer tree out of setup repair, and
repairs setup and hold with the SS and FF views loaded, where tile_engine-8
repaired at SS alone. On the final database, with extracted parasitics
(``reports/6_1_finish.sram``):

==================================  ===========  ===========
SRAM clock pins                     lead at SS   lead at FF
==================================  ===========  ===========
tile buffers, eight                 47 to 72 ps  26 to 42 ps
kernel store                        114 ps       65 ps
==================================  ===========  ===========

The kernel SRAM's lead is larger than asked, because the net above its leaf
is two levels up. Sign-off's clocks check passed: clock slew 33.1 ps, skew
44.2 ps, port registers within 23.5 ps of the mean arrival.

Routing
-------

The first detailed route stopped at once: all 2,403 SRAM pins had no access
point, since the tiers stood on the row grid, off the M4 tracks. The macro
stage now puts each tier at the nearest height that puts the pins on the
tracks. The next route left three M4 spacing markers between SRAMs that stood
back to back 20 nm apart; they now keep 0.1 um (rounded up to whole sites).
After that:

- Global route: no edge over the layers' capacity; 15 gcell edges over the
  capacity less the 25% adjustment, 2 after the incremental route of the
  repaired cells.
- Detailed route: 3,026 violations after the first pass, none after the
  sixth; 283,396 um of wire and 370,523 vias (sign-off's count).
- Repair on the routed database: no round was needed (setup +11.7 ps, hold
  +8.1 ps on extracted parasitics after the detailed route).
- ASAP7 has no antenna rules, so check_antennas finds nothing.

Sign-off
--------

Every check passed except ``record``, which had no row for the engine yet
(``runs/signoff.csv``). Some lines of the report::

    PASS  slack        36 of 36 items passed, 179 s
    PASS  clocks       10 of 10 items passed, 408 s
    PASS  routing      6 of 6 items passed, 547 s
    PASS  drc          3 of 3 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1206 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tile_engine (not signed off): 27 passed; failed: record

========================  ==================  =====================
Figure                    tile_engine-8       tile_engine-9
========================  ==================  =====================
Stage reached             clock tree          GDS, sign-off
Setup at SS               +13.6 ps (est.)     +14.9 ps (sign-off)
Hold                      +10.3 ps, SS only   +7.0 ps at FF (sign-off)
Hold buffers              525 (SS only)       1,846 (SS and FF)
Clock buffers             275                 266
Router violations         not routed          0
Cell area                 18,798 um2 (all)    6,140 um2 (cells), 67.9%
SLVT share                not counted         13.9% of 38,683 cells
Power, IR drop            not run             90.8 mW, 0.34%
========================  ==================  =====================

The 1,846 hold buffers come from the FF corner: about 535 feed scan inputs,
192 data inputs (most of them the pixel and kernel port registers, whose
clock arrives about 28 ps after the mean that the port budget counts from)
and 40 the tile SRAMs' write data. Paths that touch the SRAMs rest on their
typical-only views, so those slacks are estimates.

A second run with ``--record`` (out ``build/signoff/b_tile_engine-9r``) on
the same DEF and GDS wrote the row, and passed 24 checks, but ``mutants``,
``power`` and ``ir`` could not run: the bench had changed in between
(``9df3b17``), and its workload now stops in Verilator on the RTL and on the
final netlist::

    %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?
    SIGNOFF FAIL tile_engine (not signed off): 24 passed; failed: mutants, power, ir

Not checked here: flat timing with the top (the top has no routed database
yet), and the engine's port registers' hold against a top that is built.
