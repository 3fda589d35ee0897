fec-39: the STATUS fix by a new run of the top (not kept)
=========================================================

The STATUS fix (``ring_regs``: CONVERGED masked with BUSY rather than with the frame flag
alone) changes one gate's worth of logic in the ring domain. fec-39 took it into the layout
the simple way: ``make gds LEVEL=fec THREADS=8`` from an empty folder on the fixed RTL, with
the flow and engine of fec-38 (the engine's final DEF ``4b156fb1...`` again).

Synthesis numbers its internal nets and cells afresh, so the fixed RTL's netlist differs from
the frozen one almost line by line (863,371 lines of ``diff``), and the placer made a new
draw. It missed setup:

=====================  ===========  =========  =======================================
Stage                  Setup (SS)   TNS        Worst path
=====================  ===========  =========  =======================================
3_3_place              -165.4 ps    -165.4     ``u_dose.largest_change[2]`` to
                                               ``u_sequencer.readout_start``
4_1_cts                -185.3 ps    -274.3
5_1_grt                -128.9 ps    -312.1
5_3_eco (routed)       -73.2 ps     -168.6     the same; then an exposure side's remote
                                               write (-59.9) and a collector (-35.6)
fec-38 (routed)        +35.7 ps     0
=====================  ===========  =========  =======================================

Hold at FF was +11.0 ps and the router left no violation. The worst path is the
convergence compare of the dose unit (north, x = 332 um) through the sequencer's decision
logic (west, x = 194 um) to the readout start register, which the placer put next to the
readout at x = 526 um: 12 repeaters of ``BUFx12f`` on one long net. It is the kind of single
long hop that fec-34's bad draws showed.

The run was stopped before its GDS and not kept. The fix reaches the layout instead as a
patch on the routed base of the frozen RTL (fec-40), whose placement is fec-38's.
