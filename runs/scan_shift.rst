Scan shift simulation
=====================

Every scan chain of a level is shifted at gate level, from its scan_in port to
its scan_out port, on the netlist written from the level's placed database.
``make scan-sim LEVEL=<level>`` first traces each chain through the netlist and
holds it to the flow's stitch record (``scan_chains.tsv``), the chain length
targets and the clock domains. It then runs the testbench in
``tests/scan_shift``. The testbench holds ``scan_en`` at 1 for 648 cycles of
10 ns and drives every scan_in with a pseudo-random stream of its own. It then
finds the one delay and polarity at which that stream comes out of the
chain's scan_out. A chain passes when the delay equals its flop count in the
stitch record, and the polarity equals the count's parity (the kit's scan flop
has only QN, so an odd chain comes out inverted). The netlist starts from X,
so the first cycles of every chain are unknown until the stream has filled it.
``ring_clk`` rises 2 ns after ``clk`` so that the two domains never share an
edge.

At the top the engines are not black boxes here. Each engine instance runs
the placed netlist of the engine whose abstract the top was built with
(``ENGINE_DIR``), so an engine chain is shifted from the top's port through
the engine and back. The cells run from the kit's Verilog models. The kit ships them for RVT only, so LVT and SLVT cells are mapped to
the RVT model of the same function. The SRAMs run from ``sim/macros``.

The commands were run from commit d12e4bc, with the Makefile extended on the
command line by the check's make include (``make -f Makefile -f
tests/scan_shift/scan.mk ...``).

Results
-------

Every run passed. The database column gives the first 12 hex digits of the
database's SHA-256.

======  ======================================  ============  ======  ======  ==============  ======  ======
Run     Database                                Hash          Chains  Flops   Longest chain   Result  Time
======  ======================================  ============  ======  ======  ==============  ======  ======
scan-1  build/flow/tile_engine/3_3_place.odb    a1d07a84105d  16      7,340   459             PASS    2.9 s
scan-2  build/flow/fec/3_3_place.odb            10ff68474267  128     57,203  459 (engine)    PASS    11.3 s
scan-3  build/flow/fec-10/3_3_place.odb         f4382502b4b8  128     58,697  460 (chain 64)  PASS    14.5 s
scan-4  build/flow/tile_engine-8/4_1_cts.odb    f61143628f08  16      7,340   459             PASS    3.0 s
scan-5  build/flow/tile_engine-6/3_3_place.odb  4041e89e085a  16      7,340   459             PASS    3.6 s
======  ======================================  ============  ======  ======  ==============  ======  ======

scan-2 runs the engine of scan-1 inside the top, as that top was built with it.
scan-3 is the top of run fec-10, whose engine is tile_engine-6, so it was run
with ``ENGINE_DIR=build/flow/tile_engine-6``, and scan-5 shifts that engine
alone. scan-4 is the engine of run tile_engine-8 after its trial clock tree and hold repair (``SCAN_STAGE=4_1_cts``), which puts
clock buffers and hold buffers into the netlist. The shift still sees every
chain at its recorded length, so the zero-delay simulation has no race between
leaves of the tree.

Chains by clock domain (scan-1 and scan-3):

===========  ============  ======  =============  ===========
Level        Domain        Chains  Flops a chain  Target
===========  ============  ======  =============  ===========
tile_engine  clk           16      458 to 459     at most 500
fec          clk (top)     63      459 to 460     at most 500
fec          clk (engine)  64      458 to 459     at most 500
fec          ring_clk      1       389            at most 500
===========  ============  ======  =============  ===========

In both runs no chain mixes ``clk`` and ``ring_clk``, so no lockup latch is
needed. No chain ends on a flop whose D input cone holds a flop of the other
domain, which covers a synchronizer's first stage. Every scan flop is on a chain
(7,340 in the engine, 29,337 at the top in fec-10), and the only flops without
scan are the six of the three reset synchronizers' asynchronous pairs. The chain
nearest the intake (least mean distance of its flops from the intake's flops) is
chain 64 with 460 flops in scan-3 and chain 66 with 436 in scan-2, both under
the 499 that keeps room for the planned ECO's flop. Every top chain of fec-10
holds at most 460, so whichever chain near the intake the ECO joins has room.

A line of the testbench's log from scan-3::

    SCAN chain 127 expected 389 seen 389 inverted 1 PASS, 389 unknown cycles, 139 toggles

Planted faults
--------------

``make scan-sim-bad LEVEL=<level>`` plants faults in a copy of the real netlist.
The trace and the simulation then both read that copy, against the real stitch
record. Each fault must fail the chains it touches. Both runs passed, because
every fault was caught (tile_engine 14.4 s, fec 92.2 s, on the databases of
scan-1 and scan-2).

=======  ======  ==========================================  ================================  =========================
Fault    Levels  Planted                                     Must fail                         Seen
=======  ======  ==========================================  ================================  =========================
cut      both    SI of a chain's middle flop tied low        the shift, on that chain          no delay fits, 0 toggles
cross    both    two chains of one domain swap their tails   the shift, on both chains         no delay fits
swap     both    two neighbouring flops trade places         the trace's order check           shift passes, order fails
domains  top     a clk chain and the ring_clk chain cross    the trace: mixes without lockup   also no delay fits
sync     top     scan_out taken from a synchronizer's        the trace: ends on a flop that    also 293 of 436 flops
                 first stage, the rest of the chain cut      samples another clock domain
=======  ======  ==========================================  ================================  =========================

The swap shows what the shift alone cannot see. Two flops that trade places
leave the length and the polarity as they were, so only the order check
against the stitch record fails it. At the top the sync fault ended chain 97
on ``u_ring_cdc.u_core_side.u_kernel_sync.meta``.

Not checked
-----------

The simulation has no delays, so it checks the connections of the chains and
not their timing. Setup and hold of the shift paths are left to sign-off's
shift mode. Only shifting is simulated, with no capture cycle in between.
Neither level has been routed yet, so no routed netlist has been shifted. The
make include takes the stage as ``SCAN_STAGE`` for when one is. The check
cannot tell whether ``ENGINE_DIR`` names the engine that a top was built with.
It must be given the same folder as the flow run of that top.
