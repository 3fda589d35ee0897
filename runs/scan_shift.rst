Scan shift simulation
=====================

Every scan chain of a level is shifted at gate level, from its scan_in port to
its scan_out port, on the netlist written from the level's placed database,
and then captures once in mission mode and shifts the captured state out.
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
edge. Both resets are pulsed in the first cycles, so that the reset
synchronizers, the only flops off the chains, hold known values by the capture.

Capture
-------

After the shift the testbench follows the tester's protocol. ``scan_en`` falls
1 ns after the last shift cycle and settles for 10 ns, ``clk`` gives two pulses
at the core period (741 ps at the testbench's 1 ps resolution), ``scan_en``
rises 1 ns after the last of them, and the first shift edge comes 10 ns later.
``ring_clk`` gets no capture edge, so the ring chain keeps its shifted state.
The captured state is then shifted out through every chain at 10 ns a cycle.

A monitor in the testbench holds this protocol to the two multicycle exceptions
of the layout's constraints (constraints/fec.sdc). It fails the run when
``scan_en`` changes less than 13 core periods (9.629 ns) ahead of a rising edge
of ``clk`` or ``ring_clk``, and when the core chains' ``scan_out`` is strobed
less than 7 core periods (5.185 ns) after the last rising edge of ``clk``. Each
break is logged with its rule (``SCAN protocol settle FAIL`` or ``SCAN protocol
strobe FAIL``). The shift itself strobes 9 ns after the last edge, and the first
strobe after the capture comes 10 ns after the last capture edge.

The shifted-out state is compared flop by flop with the netlist's own next
state as the simulator computes it. The trace script lists every flop of every
chain with the parity of the inversions from its output to its scan_out, and
writes a module that reads each listed flop's D, CLK and QN pins by
hierarchical reference. The testbench reads them 0.1 ns ahead of each capture
edge and 0.1 ns after it. A flop whose own clock pin rose takes the D that it
had ahead of the edge, and a gated flop keeps its shifted state. A flop whose
clock pin is unknown, or whose D was unknown, has an unknown expectation and is
counted, not compared. Unknown values come from the SRAM models, which start
unwritten, and the logic behind them. What is compared is the capture path of
each flop (its scan enable low at the capture, D taken at its own clock) and
the order and polarity of the shift-out. What is not compared is the
combinational logic itself, since D is the simulator's value of the same
netlist, and nothing is timed, since the cells switch in zero time.
At the top the engines are not black boxes here. Each engine instance runs
the placed netlist of the engine whose abstract the top was built with
(``ENGINE_DIR``), so an engine chain is shifted from the top's port through
the engine and back. The cells run from the kit's Verilog models. The kit ships them for RVT only, so LVT and SLVT cells are mapped to
the RVT model of the same function. The SRAMs run from ``sim/macros``.

Runs scan-1 to scan-5 were made from commit d12e4bc, with the Makefile extended
on the command line by the check's make include (``make -f Makefile -f
tests/scan_shift/scan.mk ...``). Runs scan-6 to scan-8 were made from the
testbench of commit da1a5ce with ``make scan-sim LEVEL=<level>
SCAN_DIR=build/scan_shift/c3-<level>``. Their time is the wall time of the
whole make target, netlist and trace included, with the simulator on two
threads.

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
scan-6  build/flow/tile_engine/3_3_place.odb    7f8c61456209  16      7,340   459             PASS    3.1 s
scan-7  build/flow/fec/3_3_place.odb            478def376c84  128     58,843  462 (chain 66)  PASS    18.8 s
scan-8  build/flow/tile_engine/6_1_finish.odb   b9315d87413b  16      7,340   459             PASS    3.2 s
======  ======================================  ============  ======  ======  ==============  ======  ======

scan-7 runs the engine of scan-6 inside the top, and scan-8 is that engine
routed, with its clock tree and hold buffers. Their captures:

======  ========  ========  ==========  ==========================
Run     Compared  Unknown   Mismatched  Flops clocked at a capture
======  ========  ========  ==========  ==========================
scan-6  6,156     1,184     0           7,340 of 7,340
scan-7  52,192    6,651     0           47,463 of 58,843
scan-8  6,156     1,184     0           7,340 of 7,340
======  ========  ========  ==========  ==========================

Every chain had at least 20 flops compared (chain 27 of scan-7, which holds
438 unknown), and neither run logged a protocol finding. A line of scan-7's
log::

    SCAN_CAPTURE PASS 0 of 128 chains failed, 52192 flops compared, 6651 unknown, 0 mismatched, 47463 clocked in the capture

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
record. Each fault must fail the chains it touches. The two protocol faults
keep the real netlist and break the capture protocol instead, and the monitor
must name the broken rule. Both runs passed, because every fault was caught
(tile_engine 14.4 s, fec 92.2 s, on the databases of scan-1 and scan-2, with
the first five faults; with all of them on the databases of scan-6 and scan-7,
about 25 s and 3.5 minutes).

=======  ======  ==========================================  ================================  =========================
Fault    Levels  Planted                                     Must fail                         Seen
=======  ======  ==========================================  ================================  =========================
cut      both    SI of a chain's middle flop tied low        the shift, on that chain          no delay fits, 0 toggles
cross    both    two chains of one domain swap their tails   the shift, on both chains         no delay fits
swap     both    two neighbouring flops trade places         the trace's order check           shift passes, order fails
domains  top     a clk chain and the ring_clk chain cross    the trace: mixes without lockup   also no delay fits
sync     top     scan_out taken from a synchronizer's        the trace: ends on a flop that    also 293 of 436 flops
                 first stage, the rest of the chain cut      samples another clock domain
enable   both    scan enable tied high on 16 flops in the    the capture, on that chain        11 of 16 mismatched at
                 middle of a chain                                                             each level
settle   both    scan_en 9.0 ns ahead of the first capture   the monitor, rule settle          2 findings (the capture
                 edge and of the first shift edge after it                                     and the shift edge)
strobe   both    the first bit after the capture strobed     the monitor, rule strobe          1 finding, 5.000 ns
                 5.0 ns after the last capture edge
=======  ======  ==========================================  ================================  =========================

The swap shows what the shift alone cannot see. Two flops that trade places
leave the length and the polarity as they were, so only the order check
against the stitch record fails it. At the top the sync fault ended chain 97
on ``u_ring_cdc.u_core_side.u_kernel_sync.meta``.

Not checked
-----------

The simulation has no delays, so it checks the connections of the chains and
the capture path, not their timing. Setup and hold of the shift paths are left
to sign-off's shift mode, and the capture's timing to its mission mode with the
two exceptions, whose assumptions the monitor holds the testbench to. The
monitor checks the testbench's own tester, not a tester program. The ring
chain's strobe is timed on ``ring_clk`` at 4 ns and is not checked, and the ring
domain is not captured. One capture of two pulses from one shift pattern is
simulated, so most of the mission logic's function is left to the RTL benches.
The routed engine was shifted and captured in scan-8 (``SCAN_STAGE=6_1_finish``).
The routed top was not run with the capture here, because its database of 1.4 GB
would have shared the machine's memory with a whole sign-off run; ``make signoff``'s
own checks ran it later (fec-signoff-3). The check
cannot tell whether ``ENGINE_DIR`` names the engine that a top was built with.
It must be given the same folder as the flow run of that top.
