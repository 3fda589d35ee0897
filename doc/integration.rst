FEC integration notes
=====================

FEC is the fogging and long-range dose correction engine of the mask writer's data path. It
is delivered as one hard block, ``fec``, of 711.99 x 510.03 um in ASAP7. Shot records come
in on the west edge, dose factors leave on the east edge, and configuration and status travel
on the register ring along the north edge. Clock, resets and scan enter on the south edge.
Inside, four copies of the hardened partition ``tile_engine`` form a 2 x 2 array in the
middle, with the map and exposure SRAMs in fields to the west and east of it. The function is
given in the FEC specification, and everything seen at the ports and registers in the FEC
interface. These notes collect what the chip team needs to place, connect, time, test and
power the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 711.99 x 510.03 um (core 707.67 x 505.71 um), 1.4 : 1
     - fec-signoff-2
   * - Routing layers
     - M1 to M7. Nothing of the block lies on M8 or above
     - fec-signoff-2, routing check
   * - Macros
     - 26 fakeram7_256x256 and 4 fakeregfile_128x64 at the top, 9 fakeram_256x128 in each
       engine (66 in all)
     - FEC specification, Units and Tile engine
   * - Standard cells, placed
     - 181,997 at the top and 38,683 in each engine, about 337,000 in all
     - fec-signoff-2, tile_engine-10
   * - Clocks
     - ``clk`` at 740.7 ps (1.35 GHz), ``ring_clk`` at 10 ns, asynchronous
     - ``constraints/fec_func.sdc``
   * - Supplies
     - ``VDD`` and ``VSS``, one domain, 0.7 V nominal
     - FEC specification, Power grid
   * - Power on the workload (TT)
     - 674 mW, of which the four engines take 81.29 mW each
     - fec-signoff-2, tile_engine-13

The placed cell count at the top includes the clock tree, the repeaters and about 15,200 hold
buffers (fec-38).

The base layout delivered is fec-40: the layout of fec-38 with the eight cells of the STATUS
fix added at the ring stop, so that CONVERGED reads 0 while BUSY reads 1 after a ring reset.
No cell moved, so the placement, clock tree, pins and grid are fec-38's, and the figures that
these notes give from fec-38 and its sign-off runs came out the same in fec-40's own checks
and sign-off run (fec-signoff-4), but for the eight cells.

Ports and pins
--------------

Every port is registered inside the block. Inputs go straight into a register,
outputs come straight from one, and no path runs from an input pin to an output pin. The shot
port has a two-entry skid buffer, so ``shot_ready`` comes from a register and does not depend
on ``shot_valid``. ``dose_ready`` drives only the load enable of the dose port's own stage.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge, layer
     - Position (um from the die's lower left)
   * - Shot intake
     - ``shot_valid`` in, ``shot_ready`` out, ``shot_data[63:0]`` in
     - ``clk``
     - west, M4
     - y = 222.25 to 287.77, pitch 1.008
   * - Dose factor output
     - ``dose_valid`` out, ``dose_ready`` in, ``dose_data[63:0]`` out
     - ``clk``
     - east, M4
     - y = 222.25 to 287.77, pitch 1.008
   * - Register ring
     - ``ring_in_valid``, ``ring_in_data[49:0]`` in, ``ring_out_valid``,
       ``ring_out_data[49:0]`` out
     - ``ring_clk``
     - north, M5
     - x = 306.11 to 407.92, pitch 1.008
   * - Ring clock and reset
     - ``ring_clk``, ``ring_rst_n`` in
     - none
     - north, M5
     - x = 304.09 and 305.10
   * - Core clock and reset
     - ``clk``, ``rst_n`` in
     - none
     - south, M5
     - x = 357.23 and 355.98
   * - Scan
     - ``scan_en`` in, ``scan_in[127:0]`` in, ``scan_out[127:0]`` out
     - ``clk``, chain 127 ``ring_clk``
     - south, M5
     - x = 194.99 to 516.97, pitch 1.248 (see Scan)
   * - Supplies
     - ``VDD``, ``VSS``
     - none
     - M7 straps over the whole core
     - see Power

Positions are those of the base layout (fec-38), and the ECO revision keeps them. The
engines' scan pins stand below their engine column and the top's own chains in the middle,
on either side of ``scan_en``, ``rst_n`` and ``clk``.

Timing budgets
~~~~~~~~~~~~~~

Budgets count from the mean arrival of the clock at the block's registers, not from the clock
pin. An input delay of 300 ps means that the chip may use 300 ps after that edge to bring the
data to the pin, and the block keeps the rest of the cycle. An output delay of 330 ps leaves
330 ps of the cycle to the chip beyond the pin. Every minimum delay is 0, so an input may
change from the clock edge on, and an output does not change before it. The figures below are
those of the mode constraints (``constraints/fec_func.sdc``, ``constraints/fec_shift.sdc``).
The specification's limits fix the shot, dose and ring figures, and the top's sign-off
configuration those of the scan ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mission mode (max)
     - Scan shift (max)
   * - ``shot_valid``, ``shot_data``, ``dose_ready``
     - ``clk``
     - input 300 ps
     - input 4 ns
   * - ``shot_ready``, ``dose_valid``, ``dose_data``
     - ``clk``
     - output 330 ps
     - output 4 ns
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - input 4 ns
     - input 4 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output 4 ns
     - output 4 ns
   * - ``scan_en``, ``scan_in[126:0]``
     - ``clk``
     - input 185 ps (``scan_en`` held at 0)
     - input 4 ns (``scan_en`` held at 1)
   * - ``scan_out[126:0]``
     - ``clk``
     - output 185 ps, with a 7-cycle multicycle
     - output 4 ns
   * - ``scan_in[127]``, ``scan_out[127]``
     - ``ring_clk``
     - input and output 4 ns
     - input and output 4 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - 740.7 ps from the pin's edge to the synchronizers, no hold check
     - the same

The mission figures of the shot and dose ports are the specification's shot input delay and
dose-factor output delay. The back-pressure signals take the other direction's figure. The
scan ports get a quarter of the core period in mission mode, because each engine's own scan
ports already take half of it inside.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output with a 10 fF load.
A weaker driver or a heavier load on the chip's side eats into the budgets above. In fec-38
the clock reaches the block's registers at these mean times after its pin, and the registers
on port paths lie within the stated skew of that mean (fec-signoff-2):

=========  ===================  ===================  ===================  ===============
Clock      SS                   TT                   FF                   Skew limit
=========  ===================  ===================  ===================  ===============
clk        536.4 ps, skew 25.2  405.2 ps, skew 20.8  331.2 ps, skew 20.6  37.0 ps
ring_clk   93.6 ps, skew 1.4    69.1 ps, skew 1.1    55.1 ps, skew 1.1    500 ps
=========  ===================  ===================  ===================  ===============

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mission mode
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - south, centre
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - 22 ps, 8 ps
   * - ``ring_clk``
     - north
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps, 8 ps

Both clocks are timed with 5% on-chip variation on cells and wires, and the kit's SRAMs with
10%. ``clk`` runs everything but the ring stop. Its trunk goes up the channel between the
engine columns, and each engine carries its own tree, to which the top's tree is balanced.
``ring_clk`` serves the ring stop, the ring registers and the ring side of the crossing.

The two clocks are asynchronous, and the chip needs no phase relation between them. Their
frequencies matter to the figures that the FEC interface gives in ``ring_clk`` cycles (the
status lag, KERNEL_PENDING's 5 cycles, the OVERFLOW bound) and to the reset lengths, which rest
on 8 core cycles being shorter than one ring cycle and on the rated ratio. These figures hold
for ``clk`` from 1.215 to 1.35 GHz and ``ring_clk`` from 90 to 110 MHz, so each clock may run
up to 10% below its rating (``clk``) or 10% off it (``ring_clk``). The testbench's runs of the
status copies, the crossings and the resets pass at both ends of that range (bench-ratio). What
crosses is listed below (FEC specification, Crossings). Each crossing is bounded at
one core period (740.7 ps) without clock latency, and hold is not checked across them.
Sign-off's crossing check found 227 crossings, each of a listed kind (fec-signoff-2).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Start and configuration
     - ring to core
     - four-phase request and acknowledge, configuration held in a ring-side shadow until
       the acknowledge
   * - Kernel write
     - ring to core
     - four-phase, one write at a time, index and values held in the ring domain
   * - Status
     - core to ring
     - snapshot register in the core, copied on a ring-side request about every 6 ring cycles
   * - Reset state
     - both ways
     - each side's in-reset flag through a two-flop synchronizer

In scan shift both clocks run at 10 ns. ``clk`` and ``ring_clk`` shift separate chains, and
no chain mixes them.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and
asynchronous to both clocks. Each is synchronized in its own domain (two non-scan flops that
assert at once and release on the clock), so the chip may drive them from any source
without synchronizing the release. A falling reset pin forces that domain's handshake outputs
low at once: ``rst_n`` forces ``shot_ready`` and ``dose_valid``, ``ring_rst_n`` forces
``ring_out_valid``. The minimum lengths below hold with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 64 ``clk`` cycles and 40 ns
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
   * - both together
     - the longer of the two

The lengths cover each domain's own synchronizer and clock-gate latches, and the other
domain's synchronizer that must see the reset (FEC interface, Clocks and resets). Shorter
pulses are outside the specification.

A reset of one domain alone does the following.

* ``rst_n`` alone ends any frame in progress. The shot port closes, the dose port stops,
  status returns to idle and the row sums are cleared again before the next frame opens. The
  ring keeps answering. A start or kernel write that was crossing is dropped, and starts and
  kernel writes are refused while the core is in reset. The kernel store keeps its contents,
  but a kernel write cut in half by the reset must be written again (FEC interface, Kernel
  writes).
* ``ring_rst_n`` alone empties the ring stop and returns every configuration register to its
  reset value. A start or kernel write whose answer has left the block still acts, and one
  whose answer the reset hid never acts (FEC interface, Where requests meet). A frame already
  running in the core goes on with the configuration it took, and its dose factors still
  leave. Note that the block passes no beat on while its ring domain is in reset, so beats
  for the other stops on the ring are lost as well.

After a ring reset, counting the first ``ring_clk`` edge at which the pin is sampled high as
edge 1, ring beats are taken from edge 5 on. Until the first status copy has arrived (edge 8),
STATUS reads 0 but for both pending bits at 1, and starts and kernel writes are answered RETRY,
unless the ring sees the core in reset before then (the core's reset overlaps ring edge 3 or
later). STATUS then shows the core's reset state at once, and starts and kernel writes are
refused while CORE_RESET reads 1 and answered DONE after it (FEC interface, Clocks and
resets). After a core reset, ``shot_ready`` stays
low until a frame has been started through the ring. Neither reset clears the kernel store,
so software writes the kernel after power-up and before the first frame.

Scan
----

The block has 128 scan chains with their own ``scan_in`` and ``scan_out`` pins and one
``scan_en``. Chains 0 to 63 run through the engines, 16 each, and pass no top flop. Chains 64
to 127 are the top's own. Every flop is on a chain but the six flops of the three reset
synchronizers. The lengths come from the stitch records of the base layout (fec-38 and its
engine).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Pins (x in um)
   * - 0 to 15 (north-west engine)
     - ``clk``
     - 458 or 459
     - 194.99 to 233.68
   * - 32 to 47 (south-west engine)
     - ``clk``
     - 458 or 459
     - 234.92 to 273.61
   * - 64 to 95 (top)
     - ``clk``
     - 461 or 462
     - 274.86 to 353.48
   * - 96 to 126 (top)
     - ``clk``
     - 461 or 462
     - 358.48 to 434.60
   * - 127 (top, ring domain)
     - ``ring_clk``
     - 389
     - 435.85 to 437.10
   * - 48 to 63 (south-east engine)
     - ``clk``
     - 458 or 459
     - 438.35 to 477.04
   * - 16 to 31 (north-east engine)
     - ``clk``
     - 458 or 459
     - 478.28 to 516.97

Each engine holds 7,340 scan flops and the top 29,483, which makes 58,843 flops in all. The
longest chain has 462 flops, within the specification's 500. Chain 64 is the intake's, with 462
flops, 460 of them in the intake, and it is the chain that the ECO revision extends. The kit's
scan flop has only an inverted output, so a chain of n flops passes its pattern inverted n
times. Chains of an odd length (459 in the engines, 461 at the top, and chain 127) come out
inverted, the others as shifted in. Test patterns follow the stitch record of the revision
they are made for.

In scan shift ``scan_en`` is 1 and both clocks run at 10 ns. In mission mode ``scan_en`` must
be held at 0, ``scan_in`` is ignored and ``scan_out`` is don't-care. Each clock gate's test
enable is on ``scan_en``, so every register shifts.

The tester must keep to two rules, because the layout's constraints time these paths with
multicycle exceptions.

* ``scan_en`` settles for 13 core cycles (9.629 ns). Its buffer tree spans the whole block,
  and it changes only around scan shift, so the layout gives it 13 cycles to every ``clk``
  register (``constraints/fec.sdc``, lines 70 and 71) and the same 9.629 ns to the ring
  registers through a bound of its own (line 72). The tester must not let a ``clk`` or
  ``ring_clk`` edge come sooner than that after ``scan_en`` changes. The mission constraints
  hold ``scan_en`` at 0 and leave this exception out.
* A core chain's ``scan_out`` is strobed no sooner than 7 core cycles (5.185 ns) after the
  last ``clk`` edge. ``scan_out`` is read only while shifting. After a capture the tester
  raises ``scan_en``, which has 9.6 ns to settle before the first shift edge, and strobes
  ``scan_out`` up to 4 ns ahead of that edge, so the captured value has at least 5.6 ns to
  reach the pin. The setup and hold halves of this exception are lines 84 and 85 of
  ``constraints/fec.sdc`` (7 and 6 cycles). Sign-off's mission mode reads them, and its
  exception check lists them as the multicycle paths that need the project's proof or
  assertion. The ring chain's ``scan_out[127]`` is timed on ``ring_clk`` at 4 ns and has no
  exception.

The repository proves neither exception formally. They rest on the protocol monitor of the
gate-level scan testbench, which fails a run when ``scan_en`` changes less than 13 core
cycles ahead of a ``clk`` or ``ring_clk`` edge, or when a core chain's ``scan_out`` is strobed
less than 7 core cycles after a ``clk`` edge. The testbench's own protocol lets ``scan_en``
fall 1 ns after the last shift edge, settles 10 ns, gives two ``clk`` pulses at 740.7 ps,
raises ``scan_en`` 1 ns later and shifts 10 ns after that. With that protocol the shift and the
capture passed on the placed top (scan-7), the routed engine (scan-8) and both routed levels in
``make signoff``'s own checks (fec-signoff-3: the top's 128 chains with 52,192 captures
compared) and the ECO revision's routed top with its changed chain (fec-eco-1, 52,154
captures compared). The monitor was seen to fail on a settle of 9.0 ns and on a strobe 5.0 ns after
the capture edge on the placed top and the routed engine.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V nominal. Its supply pins are
its M7 straps, 81 for each net, each 0.544 um wide and running the full core height. They
stand in pairs every 10.8 um across the core and every 5.4 um over the outer fields (from the
west and east edges to the far side of the field channels), with one pair down the channel
between the engine columns. The drop figures below assume every strap held at the ideal
supply, so the chip's grid should join each of them from M8.

Below M7 the top has M5 and M6 straps and M1 and M2 rails under every row. Each engine's
supply pins are 35 M6 straps a net, which the top joins from M7, and each SRAM brings its
supply on M4 to the M5 straps above it.

The specification allows 3% of static IR drop a rail for the block. It is shared out as 2% for
the top and 1% for each engine, since an engine's cells see the drop at the engine's pins plus
the engine's own.

=====================  =====  ====================  ====================  ==================
Level                  Share  VDD                   VSS                   Run
=====================  =====  ====================  ====================  ==================
``fec`` (top)          2%     1.50% (10.5 mV)       1.63% (11.4 mV)       fec-signoff-2
``tile_engine``        1%     0.26%                 0.25%                 tile_engine-11
Sum                    3%     1.76%                 1.88%                 the two added
=====================  =====  ====================  ====================  ==================

The engine figure was the same in tile_engine-12 and tile_engine-13. The worst top-level
drop sits over the north-east engine (VDD) and the north-west engine (VSS).

Total power on the bench's workload at TT is 674.2 mW (fec-signoff-2). The macros, the four
engines among them, take 641.8 mW of it and the top's own standard cells 32.5 mW. Each engine
runs at 81.29 mW (tile_engine-13).

Hand-off views
--------------

``make handoff REVISION=base`` and ``make handoff REVISION=eco`` write each revision's views
to ``build/handoff/<revision>/``, from that revision's final database and its parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fec.gds``
     - the layout, with the four engines merged in
   * - ``fec.lef``
     - the abstract: outline, pins, supply pins and obstructions
   * - ``fec_slow.lib``, ``fec_typical.lib``, ``fec_fast.lib``
     - timing models at the three corners, each written in a session of its own
   * - ``fec.v``
     - the final netlist, with the engines as instances of ``tile_engine``
   * - ``fec_slow.spef``, ``fec_typical.spef``, ``fec_fast.spef``
     - parasitics of the top
   * - ``fec_func.sdc``, ``fec_shift.sdc``
     - standalone constraints of the two modes, every figure resolved to a number

The engines are hardened blocks of the top and need no hand-off of their own. Their layout is
part of ``fec.gds``, and the top's abstract and timing models cover them. For flat timing the
engine's own views stay in its build folder (``build/flow/tile_engine``): its abstract, its
three timing models, its final netlist and its parasitics.

The corners are the kit's, as sign-off names them.

========  ============  ===========  ===========  ==========================
View      Kit corner    Voltage      Temperature  Main use
========  ============  ===========  ===========  ==========================
slow      SS            0.63 V       100 C        setup
typical   TT            0.70 V       25 C         power and clock slew
fast      FF            0.77 V       0 C          hold
========  ============  ===========  ===========  ==========================

Sign-off times setup and hold at all three. The kit has one set of extraction rules, which
serves every corner (sign-off reads 527.0 pF of wire capacitance at each in fec-signoff-2).

Revisions
---------

Both revisions ship. The base revision suits single-pass writers, which never reach full
scale in a pixel sum. The ECO revision is for the next stepping's four-pass writing.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - ECO
   * - Pixel sum
     - wraps modulo 2\ :sup:`40`
     - saturates at 2\ :sup:`40` - 1
   * - STATUS bit 5
     - reserved, reads 0
     - OVERFLOW
   * - Built by
     - the flow from the RTL as frozen, with the STATUS fix added by a patch of eight cells
       on the routed database (fec-40)
     - a script on the base's routed database, with the RTL change as a patch in ``eco/``
   * - Cells
     - as above
     - 64 top-level cells added, the overflow flop among them, none moved, and 13 given a
       faster threshold voltage in place (fec-eco-1, and again on fec-40 in fec-eco-5)
   * - Chain 64
     - 462 flops
     - 463 flops
   * - Outline, pins, macros, engines, clock tree
     - as above
     - unchanged

OVERFLOW is set by a carry out of the 40-bit add in the accumulate loop and then held. It is
cleared by the core reset and by frame start. It reaches the ring through the status
snapshot, so like the other status copies it may lag the core by up to 9 ``ring_clk``
cycles while a frame runs, and it is final once BUSY reads 0. With one more flop of the same
kind, chain 64 holds an odd number of flops in the ECO revision, so its pattern comes out
inverted where the base's does not. The saturation sits inside the accumulate loop, which
keeps 242.6 ps of placed slack at SS in the base for it (fec-36, and the same in fec-38's
placement report), against the 130 ps that the specification reserves. Routed, the loop has
+88.7 ps at SS in the base and +30.4 ps in the ECO revision, by the flow's own extraction
(fec-38 and fec-eco-1).

The ECO keeps the footprint, the pins and the supply straps, so either revision fits the same
place in the chip. Its views are written again from its own database. Its layout figures,
equivalence result and sign-off verdict stand in its run records (``runs/fec-eco-*``).

What rests on estimates
-----------------------

* The kit's SRAMs (fakeram7_256x256 and fakeregfile_128x64 at the top, fakeram_256x128 in
  the engines) have typical views only, at 0.7 V and 25 C. Every corner uses them, with a 10%
  derate in place of 5%, so every slack through a macro and every arc of the timing models
  that passes one is an estimate.
* The SRAMs have no layout in the kit. They are empty cells in ``fec.gds``, and DRC and LVS
  take them by their LEF pins.
* Power comes from a simulation without cell delays, so glitch power is left out, and each
  macro's power is its Liberty figure plus the specification's (8 mW for 256x256, 5 mW for
  256x128, 3 mW for 128x64).
* IR drop is static, with ideal supplies on every M7 strap. No dynamic drop has been analysed.
* Sign-off times the top with the engines' timing models. The project's flat timing check,
  with the four routed engines linked in, passed in both modes at both corners on fec-38, its
  worst setup +11.7 ps (mission, slow) and its worst hold +8.1 ps (mission, fast).

Sign-off state
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``tile_engine``
     - tile_engine-15 (``11ebe23``), and before it tile_engine-14 (``make signoff``)
     - SIGNOFF PASS, 29 checks. Setup +14.9 ps at SS, hold +7.0 ps at FF
   * - ``fec``, base
     - fec-signoff-4 on fec-40 (``8dd1e15``): fec-38 with the STATUS fix as eight cells on
       its routed database
     - SIGNOFF PASS, 30 checks, among them slack (setup +24.0 ps at SS, hold +10.5 ps at FF),
       frozen (no cell moved), clocks, routing, DRC, LVS, IR and equivalence, and every
       project check (fec-40)
   * - ``fec``, ECO
     - fec-eco-6 (``4d39fe4``) on fec-eco-5: the overflow ECO on fec-40's routed database
     - SIGNOFF PASS, 30 checks, among them slack (setup +24.0 ps at SS, hold +10.1 ps at FF),
       frozen (64 cells added, none moved), clocks, routing, DRC, LVS, IR and equivalence;
       proved equal to the patched RTL in steps (fec-eco-5)

Note what sign-off does not cover on ASAP7. The DRC deck ran on 749 of the top's 3,744 windows and does not judge
585,205 markers in 16 rules that stock blocks also break (fec-signoff-2). The kit has no LVS
deck, so LVS traces metal and vias to the cells' pins without extracting devices, and it has
no antenna rules. The open items of the project stand in ``signoff/pending``.
