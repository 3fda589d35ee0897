FEC specification
=================

FEC computes fogging and long-range dose correction for one frame of a VSB mask writer. Shot
records stream in, and each adds its dose-weighted area to a coarse density map of up to
176 x 176 pixels. When the frame's last shot is in, four tile engines convolve dose times
density with the combined fogging and develop-loading kernel by a 2-D FFT, the results are
overlap-added into an exposure map, and a dose update moves each pixel's dose a damped step
toward the target exposure. The loop repeats until the largest dose change falls under a
threshold or an iteration limit is reached, and the final dose factors stream out.

The design is built in ASAP7 with a 1.35 GHz core clock and a 100 MHz register ring. Ports and
registers are specified in the interface document (FEC interface); this document gives the
function, the arithmetic bit for bit, the units and the sizes. The reference model
(``model/fec_model.py``) implements the sections Arithmetic and Frame sequence and is the
expected result for every test case, in either revision of the block (section Revisions).

Frame sequence
--------------

A frame runs through these phases in the core:

#. **Idle.** ``shot_ready`` is low. After a core reset the four row-sum regfiles are cleared
   first (88 cycles); a frame cannot start before that is done.
#. **Start.** A START written through the ring crosses into the core with the configuration
   registers' values. The core takes them (frame start), clears ITERATIONS, LAST_CHANGE,
   DROPPED, CLAMPED and CONVERGED (and OVERFLOW in the ECO revision) and opens the shot port.
#. **Intake.** Shots accumulate into the row sums; finished rows are flushed to the map as
   density, with the configured initial dose. After the record with the end bit the port
   closes and the remaining rows up to the map's last row are written.
#. **Iterations.** Each iteration clears the exposure map, runs every tile of the map through
   the engines and overlap-adds their outputs, and then runs the dose pass. After the dose pass
   the iteration count goes up by one. The loop ends when the pass's largest change is below
   THRESHOLD (converged) or the count has reached ITERATION_LIMIT (0 acts as 1).
#. **Readout.** The final doses leave on the dose port in raster order. When the last beat
   has been taken, BUSY falls and the core returns to Idle.

A map of n tiles a side is 44n x 44n pixels, n = MAP_SIZE + 1. Map pixel (r, c) belongs to
tile (r div 44, c div 44). The map is split into four quadrants of 88 x 88 pixels, one for
each engine (north-west rows and columns 0 to 87, north-east columns 88 to 175, and so on);
an engine runs the tiles of its own quadrant that lie inside the map, so with n = 1 only the
north-west engine works and with n = 3 the engines run 4, 2, 2 and 1 tiles.

Arithmetic
----------

All quantities are integers. ``>>`` is an arithmetic right shift (floor division by a power
of two), ``sat16(x)`` clamps to [-32768, 32767], and ``clamp(x, lo, hi)`` clamps to [lo, hi].

Intake
~~~~~~

For a kept shot with width w, height h and dose d, the weighted area ``a = w x h x d`` is exact
in 40 bits. The add ``S(r, c) + a`` of its pixel's sum carries when it reaches 2^40. In the base
revision the sum wraps and becomes ``(S(r, c) + a) mod 2^40``. In the ECO revision a carrying add
leaves the sum at full scale, ``2^40 - 1``, so later shots in that pixel add to full scale and
carry again, and a shot of area 0 leaves a full-scale sum as it is, without a carry. The first
carrying add of a frame sets OVERFLOW (section Revisions).

Sums start at 0 for every frame. The density of a pixel is ``min(S >> DENSITY_SHIFT, 65535)``
(a shift of 40 or more gives 0), and its dose starts at INITIAL_DOSE. A full-scale sum is
converted like any other, so its density is 65535 for shifts up to 24 and ``2^(40 - n) - 1``
for a shift n of 25 to 39. Every pixel of the map is written at frame start, including rows and
columns that received no shot.

Tile input
~~~~~~~~~~

Tile (ty, tx) covers map rows 44 ty to 44 ty + 43 and columns 44 tx to 44 tx + 43. Its input is
a 64 x 64 complex array x with

    x[i][j] = ((dose x density) >> 17) + 0j   for i, j < 44, using map pixel (44 ty + i, 44 tx + j)

and x[i][j] = 0 for i >= 44 or j >= 44. The product is unsigned 32-bit, so x fits in 15 bits.

One 64-point transform
~~~~~~~~~~~~~~~~~~~~~~

``fft64(v, inverse)`` transforms 64 complex points with 16-bit signed parts in place, radix-2
decimation in frequency, six stages. The twiddle table is

    tw[k] = (floor(16384 cos(2 pi k / 64) + 0.5), floor(-16384 sin(2 pi k / 64) + 0.5)),  k = 0 to 31

and the inverse uses the conjugate (re, -im). In stage s = 0 to 5 with half-span h = 32 >> s,
for every group start g (a multiple of 2h) and i = 0 to h - 1, with a = v[g + i] and
b = v[g + i + h]:

* ``v[g + i] = ((a.re + b.re) >> 1, (a.im + b.im) >> 1)``
* ``d = ((a.re - b.re) >> 1, (a.im - b.im) >> 1)``
* with W = tw[i << s] (or its conjugate), ``p.re = d.re W.re - d.im W.im`` and
  ``p.im = d.re W.im + d.im W.re`` exactly, and
  ``v[g + i + h] = (sat16((p.re + 8192) >> 14), sat16((p.im + 8192) >> 14))``.

After stage 5, v[m] holds frequency bitrev6(m). The result is returned in natural order. The
halving in every stage means that no sum overflows and the transform carries a gain of 1/64:
the forward transform gives the DFT / 64 and the inverse the exact inverse DFT.

Block scaling
~~~~~~~~~~~~~

After each of the first three passes the engine finds the block shift of everything the pass
wrote: with m the bitwise OR over every real and imaginary part p of ``p`` if p >= 0 and
``-p - 1`` otherwise (a 15-bit value), the shift n is the number of leading zeros of m in 15
bits (n = 15 for m = 0). The next pass reads every part shifted left by n, which cannot
overflow.

The four passes
~~~~~~~~~~~~~~~

#. Row FFT: for rows i = 0 to 43, ``R[i] = fft64(x[i], forward)``. Rows 44 to 63 of R are 0.
   Block shift n1 over all of R.
#. Column FFT and kernel: for each column j, ``C = fft64(R[.][j] << n1, forward)``, then for
   each u, ``Y[u][j] = (sat16((C[u].re K[u][j] + 16384) >> 15), sat16((C[u].im K[u][j] + 16384) >> 15))``.
   Block shift n2 over all of Y.
#. Column IFFT: for each column j, ``Z[.][j] = fft64(Y[.][j] << n2, inverse)``. Block shift n3
   over all of Z.
#. Row IFFT and output: for each row i, ``z = fft64(Z[i] << n3, inverse)``, of which only the
   real parts are used.

The kernel spectrum is real and even: ``K[u][v] = Kf[fold(u)][fold(v)]`` with
``fold(t) = min(t, 64 - t)``, where Kf is the 33 x 33 folded spectrum written through the ring
(signed 16-bit, index u x 33 + v).

The output exponent is ``e = 12 - n1 - n2 - n3``. Each real part z.re becomes

    o = clamp(z.re << e, 0, 65535)                          for e >= 0
    o = clamp((z.re + 2^(-e - 1)) >> -e, 0, 65535)          for e < 0

Point (i, j) of the tile's output lands on exposure pixel (44 ty + (i + 10) mod 64,
44 tx + (j + 10) mod 64). The exposure map is 196 x 196 pixels, map pixel (r, c) sitting at
exposure pixel (r + 10, c + 10); the kernel reaches 10 pixels, so a 44-pixel tile's linear
convolution is 64 pixels wide and the modulo only moves the 10 columns and rows that lie left
of and above the tile to the front of the output.

Exposure
~~~~~~~~

Each iteration starts with every exposure pixel at 0. Each output point adds to its pixel with
saturation: ``E = min(E + o, 65535)``. All o are non-negative, so the result does not depend on
the order of the additions.

Dose update
~~~~~~~~~~~

For each map pixel with non-zero density, with x = E(r + 10, c + 10):

    delta = (GAIN x (TARGET - x) + 2048) >> 12
    new   = clamp(dose + delta, 0, 65535)

GAIN x (TARGET - x) is a signed 33-bit product and delta rounds to nearest with halves rounded
up. The pixel counts as clamped when dose + delta lies outside [0, 65535]. Its change is
``|new - dose|``. Pixels with zero density keep their dose and count neither way. The pass's
largest change and clamped count go to LAST_CHANGE and CLAMPED, and the iteration is converged
when the largest change is below THRESHOLD.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``ring_stop``, ``ring_regs``
     - top, ``ring_clk``
     - ring beats, configuration and status registers, kernel write window
   * - ``ring_cdc``
     - top
     - start and configuration, kernel writes and status between the clocks
   * - ``intake``
     - top
     - shot port, weighted area, accumulate loop, row flush and density
   * - ``map_ctrl``
     - top
     - the 16 map macros: flush writes, tile reads, dose read-modify-write, readout
   * - ``exposure``
     - top
     - the 10 exposure macros: clear, read-add-write of the engine streams, dose-pass reads
   * - ``dose_update``
     - top
     - four lanes, one pixel a cycle each, largest change and clamp count
   * - ``sequencer``
     - top
     - frame phases and tile scheduling
   * - ``tile_engine``
     - partition, 4 copies
     - input multiply, 2-D FFT through the transpose buffers, kernel multiply, output scaling

Intake
~~~~~~

A shot takes four cycles for the weighted area (a 12 x 12 multiply, then 24 x 16, each in two
stages, because either fills a whole cycle at the slow corner) and then enters the accumulate
loop. The sums of two rows live in four regfiles (two rows x even and odd
columns), 88 words of 40 bits used in each. The regfile samples the read address at edge t,
its data is registered at t+1, the sum register loads at t+2 and the regfile writes it at t+3.
A read therefore misses up to three writes in flight, so a shot whose pixel matches one of the
three shots before it takes its old sum from the newest of those instead of the regfile; the
bypass is three deep. A shot in the previous shot's pixel adds in the very next cycle. A shot
taken at the shot port at edge c passes the skid buffer's output register (c), the four area
stages (c + 4) and the regfile's address register (c + 5), so its read edge is t = c + 6 and its
sum loads at c + 8, as long as intake does not stall.

In the ECO revision the add forms ``old sum + area`` over 40 bits with its carry out. Where it
carries, the new sum is all ones instead of the wrapped value, and that saturated sum is what the
sum register, the three sums in flight (the bypass) and the regfile write all carry. The overflow
register is set at the edge at which a carrying add loads the sum register (t + 2), holds until
the core reset or the next frame start clears it, and a clear wins over a set at the same edge.
It goes to the ring through the status snapshot in the place of the reserved bit.

The loop is first built plainly: compare against the three previous pixels, four-way select,
40-bit add, register. It is then restructured with the same cycles at the ports: the compares
and the select decode move one stage earlier, so the loop holds only a select from registers and
the 40-bit add.

When the first shot of row r + 1 or later arrives, row r is complete; its flush starts once its
last write has landed. A flush reads two sums a cycle (even and odd column), converts them to
density and writes map words of 8 pixels, and writes zeros back so that the pair is clean for
row r + 2. A row of a map with n tiles a side has ceil(5.5 n) words (6, 11, 17 and 22) and its flush takes
4 cycles a word (24, 44, 68 and 88). Meanwhile shots accumulate into the other pair. Intake
stalls when a shot reaches row r + 2 before row r has flushed. A row of k shots at one shot a
cycle lasts k cycles, and the flush of the row before it needs its flush cycles plus 4 cycles
of pipeline from the last write, so rows of at least 92, 72, 48 and 28 shots (n = 4, 3, 2, 1)
never stall; the workload's rows carry 176. For odd n the last word of a row carries 4 pixels
beyond the map, written as density 0 with the initial dose. Rows that no shot touches are written as zero density and the initial dose
without a flush, 11 words a row-quadrant.

Tile engine
~~~~~~~~~~~

Each engine holds two tile buffers (A and B) of 64 x 64 complex points (16 + 16 bits, four
points a word, slot s at bits 32s + 31 to 32s as {imaginary, real}) in eight 256x128 macros, and
the folded kernel in a ninth. With LANES = 2 the pipe takes two points a cycle: a radix-2
decimation-in-frequency pipe with delay commutators of 16, 8, 4, 2 and 1, which takes
(v[t], v[t + 32]) in slot time t and delivers (V[f], V[f + 32]) 38 cycles later, with
f = bitrev5(t). The twiddle multipliers take three stages, stage 4 is an exact quarter turn
with saturation, and stage 5 needs no multiply. The engine RTL builds two lanes only.

Each pass reads one buffer and writes the other, and the two lanes always read different
macros. Every write is a whole word of four collected points, {g, g + 16, g + 32, g + 48} with
g = bitrev4(t / 2), one word each two slot times. The layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Holds
     - Macro
     - Word
   * - pixels (A)
     - row i, columns 4m to 4m + 3
     - m div 4
     - 4i + m mod 4
   * - rows (B, pass 1 to 2)
     - row i, columns g + 16s
     - i div 16
     - 16 (i mod 16) + g
   * - columns (A from pass 2 to 3, B from pass 3 to 4)
     - column j, rows g + 16s
     - j div 16
     - 16 (j mod 16) + g
   * - output (A)
     - eight 16-bit results of output row R, columns g + 8s
     - 2 (R mod 2) + g mod 2
     - 4 (R div 2) + g div 2

Pass 1 reads each pixel word once and holds it for four cycles; columns 44 and above read as
zero without a macro access. Pass 2 reads row t in lane 0 and row t + 32 in lane 1 (rows 44 and
above read as zero). In pass 3 one word serves both lanes. Pass 4 reads column t and column
t + 32 from different macros, taking rows in the order 54 to 63, then 0 to 53, and writes one
output word each four slot times; the output unit reads each completed row back from A in
natural order. The two cases that share a buffer within a cycle are pixel writes during pass 1
(a word that meets a pass-1 read waits one cycle) and the output unit during pass 4 (it yields
to the pass's write). An assertion in ``tile_buffers`` checks one access a macro a cycle.

The kernel macro's word 5v + p div 4, slot p mod 4, holds {Kf[32 - p][v], Kf[p][v]} for
p = 0 to 16, so one read a cycle serves both lanes of the column pass. A coefficient write is
a five-cycle read-modify-write.

Pass lengths at two points a cycle: row FFT of the 44 loaded rows 1,408 cycles, column FFT with
kernel 2,048, column IFFT 2,048, row IFFT with output 2,048. Each pass waits for the block shift
of the one before, which exposes the pipe's 42-cycle read-to-write latency three times, and the
last output row needs about 80 cycles more, so a tile takes 7,786 cycles from ``tile_start`` to
``tile_done``.

The engine takes pixels two a beat in tile raster order (44 rows of 22 beats) and delivers its
output two points a beat, rows of exposure order 0 to 63 in increasing order and, within a row,
columns in increasing order (engine port list in the section Tile engine ports). Buffer A holds
a whole tile, so ``pixel_hold`` is high only in reset and from the 968th beat to ``tile_done``,
and at most 4 beats follow the edge at which the engine registers ``out_hold``.

Exposure
~~~~~~~~

Ten 256x256 macros hold 196 x 196 16-bit pixels, 16 pixels a word: five west banks hold
exposure columns 0 to 97 and five east banks columns 98 to 195, so each dose lane reads only
its side. A row side is 13 groups of 8 pixels, group g = column div 8 in the west and
(column - 98) div 8 in the east; group 12 holds only two pixels. The bank of group g of row R
is (R + g) mod 5, so no bank holds whole rows and the rows of one tile spread over the banks.
Within its bank the group takes slot 13 (R div 5) + g (row 195 alone uses slot 507 + g div 5),
word slot div 2 and half slot mod 2 (half 0 is bits 127 to 0, pixel p of the group at bits
16p + 15 to 16p). The highest slot is 509, so all 2,548 groups fit.

Each engine stream goes through a collector with a 21-beat queue, which raises ``out_hold`` at
3 beats queued; up to 16 beats can still arrive after that. The read-add-write of a word is
atomic: a bank takes nothing else for the 4 cycles from read to write-back, so a second
contribution to the same word waits until the first has been written. An assertion checks that
each group access starts at place 0 unless it holds the tile's first column, runs without gaps
and ends at place 3 unless the tile row or the side ends. Requests to the other side's banks
cross the engine array through two register stages each way.

Dose update
~~~~~~~~~~~

Four lanes, one a quadrant, each take one pixel a cycle from the map word and exposure word
that hold it, and write the new dose back into the map word. The pass over a full map takes
176 x 176 / 4 = 7,744 cycles plus the pipeline.

Tile engine ports
-----------------

All engine ports are registered on both sides, and each side takes half of the period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tile_start``
     - in
     - 1
     - one-cycle pulse: a tile begins; its pixels follow on ``pixel_*``
   * - ``tile_done``
     - out
     - 1
     - one-cycle pulse after the tile's last output beat
   * - ``idle``
     - out
     - 1
     - no tile in the engine
   * - ``pixel_valid``, ``pixel_data``
     - in
     - 1, 64
     - two pixels a beat, {density, dose} of column 2k in bits 31:0 and of 2k + 1 in bits 63:32
   * - ``pixel_hold``
     - out
     - 1
     - the source sends at most 8 more beats after the edge at which it sees this high
   * - ``kernel_valid``, ``kernel_index``, ``kernel_value``
     - in
     - 1, 11, 16
     - one folded coefficient; at most one every 4 cycles, never while a tile runs
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - output points of columns 2k (bits 15:0) and 2k + 1, unsigned
   * - ``out_row``, ``out_pair``
     - out
     - 6, 5
     - the beat's output row (0 to 63) and k (0 to 31), tile-local, in exposure order
   * - ``out_hold``
     - in
     - 1
     - the engine sends at most 8 more beats after the edge at which it sees this high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - the engine's scan chains, stitched by the flow

The kernel store keeps its contents through a reset of the engine, except for a write that the
reset cuts. The engine takes a coefficient at an edge at which ``kernel_valid`` is 1 and
``rst_n`` is high. If ``rst_n`` is low at any of the five edges after that one, the coefficient
is lost and the store keeps the old value in its place. If it is high at all five, the
coefficient is written. A source that resets the engine therefore sends again every coefficient
of the five cycles before the reset.

Clocks and resets
-----------------

The core clock ``clk`` (740.7 ps) runs everything but the ring stop, which runs on ``ring_clk``
(10 ns), asynchronous to it. Each reset has a ``reset_sync`` in its own domain: two non-scan
flops with asynchronous set assert at once and release on the clock, and their output only forces
the domain's handshake outputs low. Two plain flops behind them give a reset that also asserts
synchronously, and all other logic uses that as a synchronous reset, so that every flop of the
domain enters and leaves reset on the same edge. A reset that reached flops asynchronously
could catch a crossing request flop set and its data flops cleared, and write a coefficient that
nobody sent.

Clock gates (``clock_gate``, ICGx1 with its test enable on ``scan_en``) gate the engine passes,
the intake, the dose lanes and the readout. The enable of each gate includes its domain's reset,
so the synchronous reset reaches the registers behind it.

Crossings
~~~~~~~~~

* Start: a four-phase request and acknowledge. The configuration sits in a ring-side shadow
  from the START write until the acknowledge, and the core copies it when it sees the request.
* Kernel write: one at a time, also four-phase; index pair and values held in the ring domain
  until the acknowledge.
* Status: the core holds a snapshot register, which a ring-side request copies every six ring
  cycles (four-phase). The request rises at a ring edge, the core loads the snapshot about three
  core cycles later, and the ring registers the copy three ring edges after the request. A
  change of the core's status just after a snapshot load is therefore taken by the next load,
  six ring cycles on, and every ring read taken at the ninth ring edge after the change, or later,
  shows it.
* Reset flags: each side synchronizes the other's reset state; a pending request is withdrawn
  when the core is seen in reset, and the core ignores requests while the ring is seen in reset.

Floorplan
---------

Both outlines follow from the cells that synthesis gave and the macros they must hold. Figures
come from the runs named; runs/ holds their records.

Engine
~~~~~~

With each flop counted at the size of its scan twin, the engine's cells take 5,717 um\ :sup:`2`
and its nine SRAMs 12,640 um\ :sup:`2` (tile_engine-1). At 66% utilization the core needs
27,814 um\ :sup:`2`, a square of 166.8 um. The SRAMs stand in two tiers of 84 um along the north
and south edges with a 12 um strip between them, so the core is 180.09 um tall and, to keep the
utilization, 154.60 um wide (die 156.76 x 182.25 um with a 1.08 um margin, tile_engine-13). The tiers take 70%
of the width at the far side from the port edge, in facing pairs (MY, channel, R0), which leaves
channels of 12.2 um for the read registers and a 46 um zone at the port edge for the pipe and the
port logic. All ports are on the west edge on M4. The engine routes on M2 to M6, and its supply
pins are its M6 straps.

Top
~~~

The top's width is the sum of its bands from west to east: the intake strip (20 um) and the
regfile column, the west field of three macro columns with its 20 um channel and 45 um logic band
(198.2 um in all), the engine array of 2 x 156.76 um with a 10 um channel (323.5 um), and the east
field with the merge strip (185.9 um). The two columns of each field that stand back to back keep
1.08 um apart, since their obstructions and supply pins on M1 to M4 would otherwise break the
spacing rules. At the 1.4 : 1 aspect ratio that gives a core of 707.67 x 505.71 um and a die of
711.99 x 510.03 um. The array is 374.5 um tall, which leaves bands of 65 um north and south of it
for the registered west-east stages. Placed, the channels between
the engines are 9.99 um wide (fec-3). Shots enter on the west edge, dose factors leave on the
east edge, the ring ports with ``ring_clk`` and ``ring_rst_n`` are on the north edge, and ``clk``,
``rst_n`` and the scan pins are on the south edge. The top routes on M2 to M7, and its supply pins are its M7 straps.

The logic bands between the inner macro columns and the engines set the width. Beside each
engine's 64 ``pixel_data`` pins every quadrant's 256-bit write data register meets its four
SRAMs, whose ``wd_in`` and ``rd_out`` pins lie 86 um apart in the inner column and across the
outer pair, so about 2,000 nets cross the band there. At 25 um the band had about 1,200 vertical
tracks and global route overflowed (fec-route-13), at 35 um the detailed route still left 896
violations over the inner macros' pin edges (fec-route-14), and at 45 um the overflow at
placement is 90 tracks (fec-route-15).

On the south edge the pins of the engines' chains stand below their engine column, with the
upper engine's at the outer end of each half, since its chains run furthest, up the logic band
beside the column. The top's own chains take the middle with ``clk``, ``rst_n`` and ``scan_en``.

The west engines keep R0 and the east ones MY, so that every engine's port edge faces its map
macros, and the lower row is mirrored about x. The SRAMs and regfiles keep R0 or MY so that their
pins face a logic channel. The shot port's skid buffer with the core reset synchronizer, the
readout with the east synchronizer, and the ring stop are held within 32 um of their edge (the
ring stop over 90 um of it), and the accumulate loop's registers stand in a 12 um region beside
the regfiles at 45% utilization. The west-east stages are placed by thirds of the north and south
bands: a crossing's first stage in the third at its source, its second in the third at its
destination, and its credits the other way round. Nothing else may stand in such a box, so only
stages with little logic of their own are placed this way. The boxes hold during placement
only: the clock tree stage releases them (the loop's fence stays), so that the buffers of the
tree and of later repairs can stand in them. A cell that a repair
adds inside a box joins that box's region, and one outside leaves it, so that
repair buffers stand on their wire and not at the boxes' edges (fec-30).

Power grid
~~~~~~~~~~

M1 and M2 rails run under every row, with M5 straps every 2.7 um and M6 straps every 5.4 um at
both levels. The top adds M7 straps of 0.544 um, every 10.8 um over the engines and every 5.4 um
over the outer fields, where the M5 straps are also doubled (1.35 um), because the densest logic
stands there (power-grid-2). The top's M5 and M6 straps stop 2 um short of the engines and
the SRAMs. An M7 pair runs down the channel between the engine columns. The
static drop is shared out as 2% of the supply for the top and 1% for each engine, and the sum of
the top's worst drop and the engine's must stay within 3% on each rail.

Clock tree and scan
~~~~~~~~~~~~~~~~~~~

The core clock enters on the south edge, and its trunk runs up the channel between the engine
columns. The engines carry their own trees, and the top balances to the engines' clock pins by
the latency that their timing views give. SRAM and regfile clock pins hang on the register tree
through a buffer of their own, fed from the ungated tree net nearest to the pin or one or two
levels above it, so that they see the edge up to 50 ps before their input registers and need
few hold buffers at their inputs. In fec-route-18 they saw it between 49 ps after and 124 ps
before their earliest input register at SS, so the lead is not yet met everywhere. ``scan_en`` has a buffer tree of its own.

The nets from the south pins to the engines' scan ports and to the two reset synchronizers run
up to 600 um. After the tree each port net whose loads lie over 100 um from its pin keeps its
port buffer and gets a buffer every 50 um along a path that clears the macros: first along the
edge, then up the logic band or the die's side to its loads.

Each engine has 16 chains and the top 64, of which one is the ring clock's, so the top has 128
scan ports. A chain holds at most 500 flops, never mixes the two clocks and never ends on a
synchronizer's first stage; the top's chain nearest the intake holds at most 499, so that one
more flop fits.

Margins
~~~~~~~

Setup is timed at the SS corner with 5% on-chip variation and 22 ps of clock uncertainty, hold
at FF with 8 ps. The flow repairs hold with 10 ps of margin, since hold inside an engine read 4 to
6 ps worse in flat timing than at the engine alone. The accumulate loop keeps at least 130 ps of
placed slack for the saturation that the next stepping adds; synthesis and placement repair bound
its paths to 500 ps to get there. The engine boundary is registered on both sides, and each side
takes half of the period.

RTL freeze
----------

The RTL is frozen at commit ``fb66679``. The last changes before the freeze came from the first
full passes to sign-off: long placed paths at the top, and the exposure collector's FIFO
entries, which became a packed array so that sign-off's RTL reader maps them into flops. From
the freeze on, an RTL change needs a reason from a sign-off report, a review finding or a failing
test, and its commit names that reason.

Revisions
---------

The block ships in two revisions that share everything but the pixel sum's overflow. The base
revision is the frozen RTL. The ECO revision serves the next stepping's four-pass writing, where
a pixel can take enough dose to pass full scale, and is made as a change to the routed base
layout rather than a new build.

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - Pixel sum on a carry out of bit 39
     - wraps modulo 2^40
     - stays at 2^40 - 1
   * - STATUS bit 5
     - reserved, reads 0
     - OVERFLOW: set by a carrying add, cleared by the core reset and by frame start
   * - Density of a full-scale sum
     - as for any sum
     - as for any sum (65535 for shifts up to 24)
   * - Throughput, latency, ports and every other register
     - as specified
     - the same

A single-pass writer never reaches full scale, so both revisions give the same results for its
frames. The ECO is planned at about 60 cells in the accumulate loop's region and beside the
status snapshot: the carry out, the saturating select and the overflow flop with its set and
clear. The flop goes on an existing clock leaf and scan chain. Its RTL, bench and case changes are
kept as patches in ``eco/``, which the build applies to a copy of the frozen sources, and the
reference model takes the revision as an option.

The overflow register follows the pipeline above: a shot taken at edge c whose add carries sets
it at edge c + 8 when intake does not stall. With the status copy's lag, every STATUS read taken
at the ninth ``ring_clk`` edge after that edge shows it, and since 8 core cycles are shorter than
one ring cycle, every read taken at the tenth ``ring_clk`` edge after the shot's transfer does
(interface, Overflow).
