fec-signoff-1: the top's first whole sign-off run
=================================================

The run judged fec-36, the routed top of ``714613b`` (``make gds LEVEL=fec`` in
``build/flow/fec`` rebuilt it from the stamps in 13.5 minutes, and its final DEF equals
fec-36's byte for byte), with the engine of tile_engine-10. The command was
``signoff run signoff/fec.toml -j 2 --record``, with ``patience = 3`` in the configuration. Two
parallel checks kept sign-off's own process between 20 and 34 GB, which the machine's 47 GB
held this time. The times are the run's clock when each check ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 109 s
    PASS  design       14 of 14 items passed, 138 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 795 s
    PASS  coverage     3 of 3 items passed, 1977 s
    PASS  bench        15 of 15 items passed, 1993 s
    PASS  rtl          7 of 7 items passed, 2095 s
    PASS  crossings    7 of 7 items passed, 3183 s
    PASS  placement    4 of 4 items passed, 3321 s
    PASS  lvs          7 of 7 items passed, 3560 s
    PASS  grid         7 of 7 items passed, 3961 s
    FAIL  gatesim      11 of 22 items passed, 6122 s
    PASS  power        4 of 4 items passed, 6880 s
    PASS  macros       15 of 15 items passed, 7460 s
    PASS  electrical   13 of 13 items passed, 9298 s
    PASS  parasitics   3 of 3 items passed, 9306 s
    PASS  slack        42 of 42 items passed, 9310 s
    PASS  corners      11 of 11 items passed, 9310 s
    PASS  ir           2 of 2 items passed, 9931 s
    PASS  exceptions   3 of 3 items passed, 11841 s
    PASS  constrained  19 of 19 items passed, 11841 s
    FAIL  clocks       14 of 16 items passed, 11841 s
    PASS  sdc          21 of 21 items passed, 11842 s

We stopped the run by hand after 3 hours 38 minutes, to give the memory to sign-off's clocks
check on fec-38. Three checks had not finished then, and four had not started:

- routing: its sub-windows of one strip were being routed again, the eleventh of them running;
- mutants: 27 runs of the draw had finished;
- drc: the deck had run on 187 of the 749 windows that the check cut, one at a time, about 1.5
  a minute, so the rest would have needed about six more hours;
- levels, goals, faults and record had not started.

A run of the deck alone, started beside it, was stopped by the out-of-memory killer while it cut
its windows. The deck's markers in the finished windows were not judged, since the check had not
ended.

What failed
-----------

``gatesim`` (function): every final-netlist run from random start 1 stopped at 1 ns on the
engine control's assertion 'pixel beat outside a tile's load' in the north-east engine::

    fail final/test=workload: fails from seed1: %Error: engine_control.sv:174: Assertion failed
      in fec_tb.dut.u_u_engine_ne.u_control: engine control: pixel beat outside a tile's load

The engine's reset is a registered copy four flops behind the pin. Their start values held it
low for a cycle before the pin fell, the assertion block's flag took that as the first reset,
and the assertion then judged the top's unreset state. The synthesized netlist and the other
starts drew values that did not do this. The assertion blocks now count a reset only after
eight low cycles (``66ad966``; a real core reset is at least 64). The flags drive no logic, so
the engine synthesizes to the same netlist byte for byte. ``--only gatesim`` on the same final
netlist with that RTL passed 22 of 22 (run fix_gatesim).

``clocks`` (timing, port skew in mission mode)::

    fail port_skew/func/SS/clk: 0.076426 ns (at most 0.037035),
      u_exposure.g_side[1].u_side.remote_entries[314]$_DFF_P_/CLK at 0.6554, mean 0.5789; 15 of 376 port registers over
    fail port_skew/func/TT/clk: 0.046859 ns (at most 0.037035), ...; 8 of 376 port registers over

FF passes (26.0 ps). The registers over the limit are scan chain ends in regions whose taps
sat off the mean. fec-38 reworks the tree for this (its own record); sign-off has not run on it.

Figures
-------

=========================================  ===============================================
Figure                                     fec-36
=========================================  ===============================================
Setup, func, SS (sign-off)                 +14.0 ps (fec_final_timing, same layout)
Hold, func, FF (sign-off)                  +10.5 ps (fec_final_timing, same layout)
Clock slew at TT                           29.8 ps (limit 60)
Port register skew, SS / TT / FF           76.4 / 46.9 / 26.0 ps (limit 37.0)
Static IR drop, VDD / VSS                  1.50% / 1.63% (sign-off's ir logs, ideal supplies on the M7 pins)
Total power in the IR analysis             674 mW
=========================================  ===============================================

Paths through the map and exposure SRAMs and the regfiles rest on their typical-only views, and
the engines are timed by their own views, not flat; the project's flat timing check covers that.
