bench-ratio: the testbench at the ends of the clock range
=========================================================

The interface gives several figures in ``ring_clk`` cycles (the status lag, KERNEL_PENDING's
5 cycles, the OVERFLOW bound) and bounds the resets in both clocks. The integration notes
state the range over which they hold: ``clk`` from 1.215 to 1.35 GHz and ``ring_clk`` from
90 to 110 MHz. The testbench's ring clock is fixed at 10 ns, so the ends of that range were
run as ratios, with the core period set by ``+period_ns``:

``make -f tests/bench.mk bench PERIOD_NS=P BENCH_DIR=build/bench_pP BENCH_THREADS=2``, on the
RTL of the STATUS fix (``ring_regs``), two-state, seed 1.

==========  ====================================  =============================
PERIOD_NS   Clocks it stands for                  Result
==========  ====================================  =============================
0.8963      ``clk`` 10% slow, ``ring_clk`` 10%    10 of 11 runs pass; ring_reset
            fast (ratio 1.21)                     fails one crossing point
0.8148      ``clk`` 10% slow (ratio 1.10)         10 of 11 pass; sizes fails one
                                                  frame latency
0.6734      ``ring_clk`` 10% slow (ratio 0.91)    10 of 11 pass; sizes fails one
                                                  frame latency
==========  ====================================  =============================

The runs that check the status copies, the crossings and the resets (ring, status,
core_reset, both_resets, drops, backpressure) passed at all three ratios, and ring_reset
passed at two.

The two failures are checks that the testbench fixes to the rated ratio:

* ring_reset (ratio 1.21): "a START cut off by a ring reset 12 clk cycles after its edge
  acted, before its answer left". The testbench places its crossing points in ``clk``
  cycles after a ring edge and expects the point 12 cycles on to lie before the next ring
  edge, which holds at 740.7 ps (8.9 ns) but not at 896.3 ps (10.76 ns). There the reset
  falls after the answer has left, where the START may act.
* sizes (ratios 1.10 and 0.91): the first dose beat of the frame sizes_1 came 39,071 and
  39,074 cycles after the end-of-frame record, against 39,073 recorded at the rated ratio
  in ``tests/cases/frame_cycles.txt``. The same map size already gives 10,007 and 10,008
  cycles in two cases at the rated ratio. The cause of the spread of one to two cycles was
  not traced, and no figure of the specification binds the latency to the cycle.

Neither failure is a figure of the interface. Both checks stay as they are, since the bench
is run at the rated clocks. Not run: the four-state simulator and the gate-level netlists
at these ratios, and a ring clock other than 10 ns.
