FEC interface
=============

This page is everything that can be seen at the ports and registers of ``fec``. A testbench
written from this page and the arithmetic in the specification (sections Arithmetic and
Frame sequence) can check the block without looking inside it. It covers both revisions of the
block, which differ only in the pixel sum's overflow (specification, Revisions) and in STATUS
bit 5, OVERFLOW, which the ECO revision adds.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 740.7 ps (1.35 GHz). Every port below except the ring and scan ports is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks.
   * - ``ring_clk``
     - in
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous to both clocks.

The figures on this page that count ``ring_clk`` cycles or mix the two clocks hold over the
clock ranges that the FEC integration notes give (Clocks).

Each reset is synchronized in its own domain. A falling reset pin forces that domain's
handshake outputs low at once, without waiting for a clock edge: ``rst_n`` forces
``shot_ready`` and ``dose_valid`` low, and ``ring_rst_n`` forces ``ring_out_valid`` low. The
other outputs of the domain are don't-care while its reset is low.

Minimum reset lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 64 ``clk`` cycles and 40 ns
     - four core edges to reach every flop through the synchronizer, then the ring side must see the core in reset through its own two-flop synchronizer (two ``ring_clk`` cycles plus one of phase) before the reset ends, so that a pending start or kernel write is aborted
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - four ring edges for the synchronizer, then the core must see the ring in reset (three core cycles) so that a request in flight is withdrawn

A testbench asserts both resets together for at least the longer of the two. Shorter pulses
are outside the specification.

First accesses after a reset. Count the rising edges of a clock from the first edge at which
its reset pin is sampled high (edge 1):

* Ring: a ring beat on ``ring_in_*`` is taken at edge 5 of ``ring_clk`` and every later edge.
  Beats offered at edges 1 to 4 are lost, and ``ring_out_valid`` stays low through edge 5.
* Status: until the first status copy has arrived (edge 8), BUSY, CONVERGED and OVERFLOW read 0
  and ITERATIONS, LAST_CHANGE, DROPPED and CLAMPED read 0, whatever the core does. START_PENDING
  and KERNEL_PENDING read 1 to show that the status is not yet known, and START and kernel
  writes are answered RETRY.
* Status with the core in reset: the exception to the above is a ring that sees the core in
  reset before edge 8. The core's in-reset flag is set by the third ``clk`` edge after ``rst_n``
  falls and cleared by the fifth after it rises, and the ring samples it through two flops. If
  the flag is 1 at ring edge k, with k from 3 to 5 (the core's reset overlaps ring edge 3 or
  later), CORE_RESET reads 1 from edge k + 1 and STATUS shows the core's reset state and the
  crossings' own pending bits from edge k + 2 (edge 5 at the earliest). START and kernel writes
  then follow Start and busy and Kernel writes: they are REFUSED while CORE_RESET reads 1, and
  answered DONE once it reads 0. A flag that changes within the setup and hold window of a ring
  edge is seen at that edge or the next.
* Shots: ``shot_ready`` stays low after ``rst_n`` until a frame has been started through the
  ring (see Frame sequence). No shot is ever taken while ``rst_n`` is low.
* Dose factors: ``dose_valid`` is low from the fall of ``rst_n`` until the readout of a frame
  that started after the reset.

What a reset of one domain alone does:

* ``rst_n`` alone ends any frame in progress: the shot port closes, the dose port stops, the
  status returns to idle (busy 0, converged 0, counters 0, OVERFLOW 0) and the row sums are
  cleared again before the next frame opens. The ring keeps answering; a start or kernel write that was
  pending in the crossing is dropped and never acts (but see Kernel writes for a pair cut in
  half). STATUS reads CORE_RESET 1 within 40 ns of the fall of ``rst_n``, and 0 from 40 ns
  after it rises. While CORE_RESET reads 1, start and kernel writes are refused. The kernel
  store keeps its contents.
* ``ring_rst_n`` alone empties the ring stop and resets every configuration register to its
  reset value. It does not withdraw a START or kernel write whose answer has left the block
  (Where requests meet). A frame
  already running in the core goes on to its end with the configuration it captured, and its
  dose factors still leave on the dose port. It leaves the core's OVERFLOW as it was.

Shot port (west)
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``shot_valid``
     - in
     - 1
     - a shot record is offered
   * - ``shot_ready``
     - out
     - 1
     - the block takes the record at this edge if ``shot_valid`` is also 1
   * - ``shot_data``
     - in
     - 64
     - the shot record

A transfer happens at each rising ``clk`` edge at which both ``shot_valid`` and
``shot_ready`` are 1. ``shot_ready`` does not depend on ``shot_valid`` in the same cycle, and
the sender may drop ``shot_valid`` or change the record at any time; nothing is taken
without ``shot_ready``.

.. list-table:: Shot record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - row
     - pixel row, 0 to 175
   * - 15:8
     - column
     - pixel column, 0 to 175
   * - 27:16
     - width
     - unsigned
   * - 39:28
     - height
     - unsigned
   * - 55:40
     - dose
     - unsigned
   * - 56
     - end
     - last record of the frame
   * - 63:57
     - flags
     - ignored

The records of a frame come in non-decreasing row order; columns may come in any order.
A record whose row is lower than the row of the last record that was kept, or whose row or
column is at or beyond the configured map size, is dropped: its area is not added, and the
DROPPED counter counts it. The end bit of every taken record ends the frame, whether the
record was dropped or not.

``shot_ready`` rises only after the core has taken a start and its configuration (frame
start). It is low from the edge that takes the record with the end bit, so no record is taken
before the next frame start, which the core takes only once that frame's dose factors have all
left. With a source that offers a shot
every cycle, ``shot_ready`` is high for at least 99% of the cycles of a frame's intake, as
long as every map row that holds shots holds at least 92 of them (specification, Intake).

Dose factor port (east)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dose_valid``
     - out
     - 1
     - a beat is offered
   * - ``dose_ready``
     - in
     - 1
     - the receiver takes the beat at this edge if ``dose_valid`` is also 1
   * - ``dose_data``
     - out
     - 64
     - four dose factors, pixel 4k in bits 15:0 up to pixel 4k+3 in bits 63:48

Once ``dose_valid`` is 1 it stays 1, with ``dose_data`` unchanged, until the beat is taken,
unless ``rst_n`` falls. Beats leave in raster order: map row 0, pixels 0 to 3 first, then
along the row, then the next row, up to the last pixel of the configured map. Each beat leaves
exactly once however ``dose_ready`` toggles, including single-cycle ready pulses and long
stalls.

Register ring (north)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - a beat arrives; there is no back-pressure
   * - ``ring_in_data``
     - in
     - 50
     - the beat
   * - ``ring_out_valid``
     - out
     - 1
     - a beat leaves
   * - ``ring_out_data``
     - out
     - 50
     - the beat

.. list-table:: Ring beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data
   * - 47:32
     - address
   * - 48
     - response (0 for a request, 1 for an answer)
   * - 49
     - write (1 for a write request and its answer)

The block is one stop on the ring. A beat taken at edge t of ``ring_clk`` leaves from edge
t + 1 (``ring_out_valid`` and ``ring_out_data`` change at that edge), so the next stop samples
it at edge t + 2. A request beat (response 0) whose address lies in the window ``0x1000`` to
``0x1FFF`` leaves as its answer: the same write bit and address, response 1, and in data either
the register read or, for a write, a result code. Every other beat, and every answer, leaves
unchanged. One beat can arrive at every edge. A read returns the registers as they stand after
the edge that took the request, so it shows every write taken at an earlier edge.

.. list-table:: Write result codes (answer data)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - DONE
     - the write has acted (or the address holds no register and it was ignored)
   * - 1
     - RETRY
     - a kernel write found the previous one still crossing, or a start found the previous start still crossing; the write had no effect
   * - 2
     - REFUSED
     - a kernel write or start while a frame runs or while the core is in reset; the write had no effect

Registers
---------

Addresses are word addresses on the ring. Writes to read-only registers and reads of write-only
or unused addresses in the window answer 0 (reads) or DONE (writes) and change nothing. Fields
that are not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1000``
     - CONTROL
     - W
     - 0
     - bit 0 START: 1 starts a frame with the configuration below
   * - ``0x1001``
     - MAP_SIZE
     - RW
     - 3
     - bits 1:0: tiles a side minus one; the map is 44 x (n + 1) pixels square
   * - ``0x1002``
     - DENSITY_SHIFT
     - RW
     - 0
     - bits 5:0: right shift from pixel sum to density
   * - ``0x1003``
     - INITIAL_DOSE
     - RW
     - 0
     - bits 15:0: dose written to every pixel at frame start
   * - ``0x1004``
     - TARGET
     - RW
     - 0
     - bits 15:0: target exposure
   * - ``0x1005``
     - GAIN
     - RW
     - 0
     - bits 15:0: damping gain, in 1/4096
   * - ``0x1006``
     - THRESHOLD
     - RW
     - 0
     - bits 15:0: the loop ends when the largest change is below this
   * - ``0x1007``
     - ITERATION_LIMIT
     - RW
     - 1
     - bits 7:0: most iterations a frame; 0 acts as 1
   * - ``0x1010``
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 CONVERGED, bit 2 KERNEL_PENDING, bit 3 START_PENDING, bit 4 CORE_RESET, bit 5 OVERFLOW in the ECO revision (reserved, reads 0, in the base revision)
   * - ``0x1011``
     - ITERATIONS
     - R
     - 0
     - bits 7:0: dose passes done in the current or last frame
   * - ``0x1012``
     - LAST_CHANGE
     - R
     - 0
     - bits 15:0: largest absolute dose change of the last dose pass
   * - ``0x1013``
     - DROPPED
     - R
     - 0
     - bits 15:0: shots dropped in the current or last frame, held at 0xFFFF
   * - ``0x1014``
     - CLAMPED
     - R
     - 0
     - bits 15:0: pixels held at a dose clamp in the last dose pass, held at 0xFFFF
   * - ``0x1400`` to ``0x1620``
     - KERNEL
     - W
     - none
     - write n carries folded coefficient 2n in bits 15:0 and 2n + 1 in bits 31:16

Configuration registers may be written at any time; a frame uses the values that were in the
registers when its START write was answered DONE. ITERATIONS, LAST_CHANGE, DROPPED, CLAMPED,
CONVERGED and OVERFLOW are copies of the core's status and may lag it by up to 9 ``ring_clk``
cycles while a frame runs (a copy every 6 cycles, and 3 to cross): a read taken at the ninth
``ring_clk`` edge after the core's status changed, or later, shows the change. DROPPED shows a
dropped record by the rule that the Overflow table gives for a carrying shot. Once BUSY reads 0
after a frame they are final, except before the first status copy after a ring reset (Clocks
and resets).

Start and busy
~~~~~~~~~~~~~~

A START write is answered REFUSED while BUSY is 1 or CORE_RESET is 1, RETRY while START_PENDING
is 1, and DONE otherwise. Because BUSY is already 1 from the answer to a START, a second START
is REFUSED, and RETRY is seen only just after a ring reset (below). From the answer to a START
that is answered DONE, STATUS reads BUSY 1 and CONVERGED 0 until the frame has ended: the last
dose factor has been taken at the dose port. This holds through a ring reset, except at edges 5
to 7 after it, before the first status copy (Clocks and resets). BUSY reads 0 from the eleventh
``ring_clk`` edge after the last dose factor has been taken.
If the core is reset while the start is still crossing, the start is dropped and BUSY returns to
0. A START write with bit 0 clear is answered DONE and does nothing.

Overflow
~~~~~~~~

In the ECO revision a pixel sum that passes full scale stays at ``2^40 - 1`` (specification,
Arithmetic), and STATUS bit 5, OVERFLOW, tells that it happened. The core sets its overflow bit
with the first add of a frame that carries out of the sum's 40 bits, and the bit then holds
through the rest of the frame, the iterations and the readout, and after BUSY has fallen, until
the core takes the next START (frame start) or the core is reset. A shot that only brings a sum to
exactly full scale, or a shot of area 0 into a full-scale pixel, does not set it. The density of
a full-scale pixel is that of any other sum, 0xFFFF for DENSITY_SHIFT up to 24, and the dose
update and readout treat it like any other pixel.

When the ring sees the bit, counting rising ``ring_clk`` edges after an event:

.. list-table::
   :header-rows: 1

   * - Event
     - OVERFLOW in STATUS reads taken
   * - a shot whose add carries is taken at the shot port, at a ``clk`` edge at which intake is not stalled (``shot_ready`` stays high through the next 8 cycles while shots are offered)
     - 0 at edges before the shot's own, 1 from the tenth edge on
   * - frame start (the core takes a START; ``shot_ready`` rises after it)
     - possibly still the previous frame's value from the START's answer up to the ninth edge after ``shot_ready`` rises, then 0 until the frame's first carrying shot
   * - ``rst_n`` falls
     - 0 from the ring cycle after STATUS first reads CORE_RESET 1 (Clocks and resets), and 0 after the reset until a frame's first carrying shot
   * - ``ring_rst_n`` alone
     - as every status copy after a ring reset (Clocks and resets)

The bound for a carrying shot follows from the pipeline: its add lands 8 ``clk`` cycles after its
transfer, which is less than one ring cycle, and the copy then lags by at most 9 ring cycles. Where
intake stalls, the add follows the stall, and by the time the frame's first dose factor is offered
every add of the frame has long reached the ring. The base revision reads 0 in bit 5 in every
case, including a frame whose sums wrap.

Kernel writes
~~~~~~~~~~~~~

The folded kernel spectrum has 33 x 33 signed 16-bit coefficients, index u x 33 + v for
u, v = 0 to 32 (specification, Arithmetic). The 545 writes at ``0x1400 + n`` carry index 2n in
the low half and 2n + 1 in the high half; the high half of the last write (index 1089) is
ignored. A kernel write is answered REFUSED while BUSY or CORE_RESET is 1, RETRY while
KERNEL_PENDING is 1, and DONE otherwise. KERNEL_PENDING is 1 from the answer DONE until both
coefficients are in all four engines, which takes at most 5 ``ring_clk`` cycles, so a sender
that retries every cycle needs about 6 ring cycles a write and about 3,300 for the whole kernel. Only a write
answered DONE changes the kernel. A core reset during the crossing may leave the first
coefficient of the pair (index 2n) written and the second not; software that resets the core
while a kernel write is pending writes it again. Neither reset clears the kernel store: after power-up it must
be written before the first frame.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A START and a kernel write in consecutive ring cycles: each is answered on its own by the
  rules above; a kernel write after a START answered DONE is REFUSED because BUSY is already 1.
* Two kernel writes in consecutive cycles: the second is answered RETRY.
* A configuration write after a START answered DONE changes only the next frame.
* A read of STATUS in the cycle after a START answered DONE reads BUSY 1 and CONVERGED 0.
* A ring reset does not withdraw a START or kernel write whose answer has left the block
  (``ring_rst_n`` falls after edge t + 2 for a request taken at edge t, so the next stop has
  sampled the answer): it acts. A request whose answer the reset hid (``ring_rst_n`` falls
  before edge t + 2) never acts, so software writes again only a request that got no answer.
  A fall within the setup and hold window of edge t + 2 may go either way for the answer and,
  on its own, for the request. Software that sees a ring reset so close to an answer reads
  STATUS from edge 8 (BUSY tells whether a START acted) and writes a kernel pair again, which
  writes the same coefficients.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 1 shifts every chain by one flop a clock edge; 0 in mission mode
   * - ``scan_in``
     - in
     - 128
     - chain inputs, one a chain
   * - ``scan_out``
     - out
     - 128
     - chain outputs

Chains 0 to 63 run through the four engines (16 each: north-west, north-east, south-west,
south-east); chains 64 to 127 are the top's own, the last of them holding the ring clock's flops. Each
chain holds at most 500 flops of one clock.
The flops' scan output is inverted on ASAP7, so a chain of n flops passes a pattern inverted
n times. In mission mode ``scan_in`` is ignored and ``scan_out`` is don't-care.
