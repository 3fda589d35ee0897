fec-3: the top with the restructured datapath and the loop's fence
==================================================================

The top RTL of commit ``c850f03`` (restructured datapath of ``881699d``, 64
top scan chains) was read from an export in the build folder and taken to
placement with the flow of ``59d5d29`` and the layout tool's hook of
``0d16983`` (``make flow LEVEL=fec B=build/flow/fec-3``, 8 threads, about
3 minutes). The engines are timed by the views of tile_engine-4, built from
the same export. We meant to place the RTL with 56 chains first, but the
restructured datapath and the 64 chains landed before that run started, so
there is no run of the 56-chain RTL.

Synthesis gave 87,612 cells, of which 27,849 are registers (fec-1: 111,445
and 26,342). The accumulate loop has its fence and margin bound for the
first time here (see accumulate_loop).

Results
-------

==============================  ======================  ======================
Figure                          fec-2                   fec-3
==============================  ======================  ======================
RTL                             ``c5e5d40``             ``c850f03``
Placed standard cells           218,168                 158,287
of which repair buffers                                 70,509
Area (cells, taps, macros)      216,676 um2             211,765 um2
WNS, TNS at SS (ideal clocks)   -982.0, -1,780,830 ps   -594.6, -151,611 ps
Failing endpoints               8,744                   1,269
Hold (not repaired yet)         -7.7 ps                 -7.7 ps
SLVT share                      16.8% (fec-1)           14.9%
Accumulate loop slack           -42.0 ps                +177.5 ps
Static IR drop (VDD / VSS)      2.46% / 2.36%           1.82% / 1.77%
Floorplan check                 2 failed (fec-1)        0 failed
==============================  ======================  ======================

The crossing stages did what the plan expected: the failing endpoints fell
from 8,744 to 1,269, and the worst miss from 982 ps to 595 ps. Failing
endpoints by unit (``reports/3_3_place.units``)::

    count   worst (ps)  unit
      381       -207.3  u_map.g_quadrant[*].u_quadrant
      291       -594.6  u_exposure.g_side[*].u_side
      165       -309.0  u_map
      141       -357.8  u_exposure.g_side[*].u_side.g_bank[*].u_bank
       55       -223.0  u_dose.g_lane[*].u_lane
       54       -115.4  u_intake.u_area
       40       -594.5  ports
       27       -163.6  u_exposure.g_collector[*].u_collector
       24       -174.2  u_ring_cdc.u_core_side
       17       -367.3  u_intake.u_flush
       17       -223.1  u_dose
       16       -192.2  u_readout
       16       -117.1  u_sequencer
       17 more in 7 units, none worse than -156 ps

The 40 failing ports are almost all ``scan_out`` ports, whose last flops lie
far from the south edge while the layout's SDC gives them a quarter of the
core period. Among the cores, the worst paths run across a side of the
exposure unit and from ``u_map.answer_select`` to ``u_map.side_doses``.

Cells by unit, counted as each unit's registers and the gates of their data
cones (each gate once)::

    registers      cells  unit
        15047      55554  u_exposure
         7375      48131  u_map
         1624      10939  u_dose
         1810       9699  u_intake
          961       4005  u_readout
          410       1718  u_ring_cdc
          568       3757  g_port[0..3]
          184        534  u_ring_stop
           87        524  u_sequencer
                   23404  in no data cone (clock, scan, port and macro paths)

The floorplan check passes every item: engine channels 9.99 um, pins on
their edges, 27,843 scan flops on 64 chains of at most 436 flops (the chain
at the intake holds 436), SLVT 14.9% of the cells (LVT 57,198, RVT 77,573,
SLVT 23,516), and the loop's fence with all its 1,483 cells inside, 2.1 um
from the regfiles and 248 um2 free.

The IR figure comes from ``make ir``: Liberty power at an input activity of
0.2, each SRAM at the power that the requirements give it, and sources on the
block's M7 straps. power-grid-1 fed the grid differently and had no SRAM
power, so the two columns do not compare exactly. Both are estimates before
the clock tree.

What failed or was not checked
------------------------------

Setup misses by 595 ps and stays listed in the pending list. The layout's
DRV report holds 120 slew violations, most on the ``scan_en`` nets into the
exposure unit and the dose lanes (up to 3.3 ns against 320 ps), so the
scan enable's buffer tree needs work before the clock tree. Hold is not
repaired before the tree. Sign-off's early run on this DEF
(``signoff run signoff/fec.toml --early build/flow/fec-3/3_3_place.def``)
passes lock, placement (taps), exceptions, constrained and sdc, so neither
the synthesis SDC nor the loop's bound reaches sign-off's modes. Not run:
the clock tree and routing. Figures through the engines rest on their placed,
ideal-clock views and are estimates.

.. image:: fec-3.png
