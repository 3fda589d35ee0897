fec-37: the top's tree balanced at both corners, port registers within the skew limit
======================================================================================

fec-37 is the top built from a clean folder to GDS with ``make gds LEVEL=fec
B=build/flow/fec-p2 THREADS=4 ENGINE_DIR=build/flow/tile_engine-a4``. The
engine folder holds a fresh build of the engine at ``ENGINE_THREADS=6``, whose
final DEF, LEF, GDS and timing views are byte for byte those of
tile_engine-10. Synthesis, floorplan, scan stitch and placement are those of
fec-36 (the placed database is identical), and only the clock tree stage
differs. The trials fec-t1 to fec-t6 ran the tree stage alone on fec-36's
placement (copied to ``build/flow/fec-p1``), and all but fec-t1 and fec-t3
were routed and finished by the flow's own stage scripts.

Cause
-----

In fec-36 the port registers that break the skew limit are all scan chain
ends, but the chain ends only show a fault of the whole tree. Grouped by the
region tap above them, every register of a region sits at nearly one offset
from the mean (routed, flow's extraction)::

    region          regs   SS mean  SS max   FF mean
    south_middle     262    +83.4    +87.8    +30.4
    south_west       285    +67.0    +68.1    +26.1
    south_east       285    +50.8    +52.6    +16.6
    west_north      3120    -45.5    -23.6    -20.1
    north_east       709    -36.2    -32.2    -14.3

The chains that end near the south edge end in the south band's regions,
and those of the west field's north part end in west_north, so their ends
took the whole regions' offsets. We found three causes in the tree:

- The south band's taps hung on the trunk at the band, before it ran up to
  the centre. They came out 210 ps ahead of the others at FF, and the balance
  put 17 pad buffers in front of each of them. A chain of pads slows down
  from FF to SS by more than the trunks' wires do, and after routing by more
  again, so a balance at FF left them 50 to 83 ps late at SS.
- The balance read only the first 400 register pins that a breadth-first walk
  met below each root. Those are the shallow registers: it took west_north
  for the latest region, where the whole region was 30 ps early at FF.
- It balanced at FF alone.

Fix
---

- ``flow/fec/cts_tree.tcl``: the south band's taps hang on a trunk of their
  own from the centre back down the channel, the mirror of the north band's.
  Their pads fell from 17 to 6 each, and the balance now needs 40 pads in all
  (fec-36: 91).
- ``flow/fec/cts_balance.tcl``: each region's mean is taken over every
  register below its root, at the slow and the fast corner, and a region gets
  the number of pads that both corners ask for on average.
- ``flow/fec/cts_trim.tcl`` (new): once balanced, a port register more than
  15 ps early at either corner gets delay buffers on its clock pin (5 buffers
  on 6 registers). Each SRAM clock pin is then set to lead its earliest
  feeding register by 50 ps at SS. One that leads by less takes its buffer's
  input up the tree, never past a gate, trunk or tap, with the buffer moved
  beside the new net's driver; one that leads by more gets delay buffers (12).

The trials showed what not to do. Moving late port registers up the tree one
by one (fec-t1, 118 moves) hung long wires on the upper nets of the intake's
region and made everything below them late by up to 90 ps at the tree's
estimate. Hanging SRAM buffers on upper nets from beside the SRAM (fec-t4,
fec-t5) made the intake's port registers late by up to 36 ps once routed, so
the SRAM buffer now moves to the new net's driver (fec-t6).

Results
-------

The project's port register skew check on the routed top (``make
check-port-skew LEVEL=fec TOP_SOURCE=build/flow/fec-p2``), budget lost at
the worst port register::

    PASS  port_skew/slow: worst budget lost 23.6 ps at u_map.g_quadrant[0].u_quadrant.read_data[108]$_DFF_P_ (scan_out[77]), at most 30
    PASS  port_skew/fast: worst budget lost 22.2 ps at u_map.g_quadrant[0].u_quadrant.read_data[108]$_DFF_P_ (scan_out[77]), at most 30

=========================================  ==================  ==================
Figure (flow's extraction unless named)    fec-36              fec-37
=========================================  ==================  ==================
Port register offsets at SS, scan ports    -55.0 to +86.4 ps   -23.6 to +23.6 ps
Port register offsets at SS, shot ports    -13.4 to +1.5 ps    +7.2 to +16.7 ps
Port register offsets at SS, dose ports    +6.4 to +21.6 ps    -10.9 to -3.4 ps
Worst budget lost, SS / FF (limit 30)      83.8 / 30.8 ps      23.6 / 22.2 ps
Region means from the mean at SS           -45.5 to +83.4 ps   -31.1 to +14.7 ps
SRAM clock lead at SS (plan: about 50)     -43.5 to +106.1 ps  +10.3 to +91.2 ps
Pad buffers in front of the taps           91                  40
Setup at SS after the tree                 -22.8 ps            -10.1 ps
Routed setup SS / hold FF                  +1.7 / +10.6 ps     +34.6 / +10.6 ps
Hold buffers in the final netlist          19,168              14,930
Router violations                          0                   0
=========================================  ==================  ==================

fec-36's column reads its routed database in ``build/flow/fec`` with the same
scripts. The offsets are the late arrival at each corner less the mean over
all 29,128 registers of ``clk``. The SRAM leads are the slow rows of
``reports/6_1_finish.sram``.

Trials on fec-36's placement:

==========  ===================================================  ===============  ============  ============
Run         Tree stage                                           Worst lost SS    Routed setup  SRAM lead SS
==========  ===================================================  ===============  ============  ============
fec-t1      port registers moved up the tree one by one          not routed       not routed    not read
fec-t2      balance and early trims only, SRAMs padded only      27.8 ps          +22.3 ps      -20.1 to +71.9
fec-t3      leaf buffers of late port registers lifted a level   not routed       not routed    -74 to +60 (tree)
fec-t4      SRAM buffers on upper nets from beside the SRAM      28.2 ps          +29.5 ps      +25.2 to +85.3
fec-t5      as fec-t4, SRAM lead read midway as in the report    29.0 ps          +16.5 ps      +24.5 to +86.6
fec-t6      SRAM buffer moved beside its new net's driver        23.6 ps          +34.6 ps      +10.3 to +91.2
==========  ===================================================  ===============  ============  ============

fec-37 builds fec-t6's tree exactly: its tree stage, final DEF and SPEF are
byte for byte fec-t6's.

The project's flat timing check (``make check-flat-timing`` on fec-37 and
the engine of ``build/flow/tile_engine-a4``) passes in both modes at both
corners, with more slack than on fec-36 (func slow setup +1.7 ps, func fast
hold +0.1 ps there)::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS  crossing setup  crossing hold   (ps)
    func   slow         11.7          0.0      14.3        0.0            56.2           59.7
    func   fast        211.2          0.0       7.9        0.0           252.1           25.7

Open
----

- The tree is balanced on the placement's estimate, and routing moves whole
  regions against it by up to 25 ps at SS: the north band's outer regions and
  south_west come out 12 to 31 ps early, west_north 15 ps late. That is what
  is left of the skew, and it is taken from the 37.0 ps that sign-off allows.
- The SRAM leads drift by up to +72 ps from the tree's estimate to routing
  where a buffer drives a long wire, so the routed leads spread from +10 to
  +91 ps about the planned 50.
- The intake's regfile read clock (``u_intake.g_file[0]``) finds no net
  within reach that leads its feeders by more than 10 ps.
- The SRAM buffers that moved beside an upper net's driver drive up to
  150 um of wire into the SRAM's pin, which gives nine SRAM clock pins 60 to
  97 ps of slew at TT (fec-36: 35 ps at most). Sign-off's clock slew limit
  reads register pins only, but fec-38 mends it.

Sign-off was started on fec-37 (``build/signoff/a4_2``, slack, electrical
and clocks) and stopped after 18 minutes, before any check had finished,
once fec-t7's tree had replaced this one. None of sign-off's checks ran on
fec-37.
