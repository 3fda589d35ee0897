fec-38: SRAM clocks fed through a buffer at the upper net
========================================================

fec-38 is the top built from a clean folder to GDS with ``make gds LEVEL=fec
B=build/flow/fec-p3 THREADS=4 ENGINE_DIR=build/flow/tile_engine-a4``, with
the tree of ``3bddd8d``. It differs from fec-37 in the SRAM clocks alone. The
trial fec-t7 ran the same tree stage on fec-36's placement and was routed
by the flow's stage scripts; fec-38's tree stage, final DEF and SPEF are
byte for byte fec-t7's.

Cause
-----

In fec-37 an SRAM clock that led its feeding registers by too little had
its own buffer moved beside the driver of a net further up the tree. That
buffer then drove up to 150 um of wire into the SRAM's clock pin. Nine SRAM
clock pins got 60 to 97 ps of slew at TT, and since the tree's estimate
prices such a wire well above what routing gives, those SRAMs came out 25
to 72 ps earlier than planned (leads up to +91 ps at SS).

Fix
---

``flow/fec/cts_trim.tcl``: the SRAM's own buffer stays beside the SRAM, and
a feed buffer beside the upper net's driver drives the long wire to it. The
nets tried and the choice among them are as in fec-37. 19 of the 34 SRAM
clock pins are fed so, and 14 delay buffers trim the others that lead by
too much.

Results
-------

The project's port register skew check on the routed top (``make
check-port-skew LEVEL=fec TOP_SOURCE=build/flow/fec-p3``)::

    PASS  port_skew/slow: worst budget lost 25.9 ps at u_map.g_quadrant[0].u_quadrant.read_data[108]$_DFF_P_ (scan_out[77]), at most 30
    PASS  port_skew/fast: worst budget lost 23.6 ps at u_map.g_quadrant[0].u_quadrant.read_data[108]$_DFF_P_ (scan_out[77]), at most 30

=========================================  ==================  ==================  ==================
Figure (flow's extraction unless named)    fec-36              fec-37              fec-38
=========================================  ==================  ==================  ==================
Port register offsets at SS, scan ports    -55.0 to +86.4 ps   -23.6 to +23.6 ps   -23.1 to +25.9 ps
Port register offsets at SS, shot ports    -13.4 to +1.5 ps    +7.2 to +16.7 ps    +6.0 to +11.7 ps
Port register offsets at SS, dose ports    +6.4 to +21.6 ps    -10.9 to -3.4 ps    -12.1 to -5.0 ps
Worst budget lost, SS / FF (limit 30)      83.8 / 30.8 ps      23.6 / 22.2 ps      25.9 / 23.6 ps
Region means from the mean at SS           -45.5 to +83.4 ps   -31.1 to +14.7 ps   -36.3 to +15.0 ps
SRAM clock lead at SS (plan: about 50)     -43.5 to +106.1 ps  +10.3 to +91.2 ps   +32.3 to +74.8 ps
SRAM clock pin slew at TT, worst           35.0 ps             96.6 ps             36.3 ps
Routed setup SS / hold FF                  +1.7 / +10.6 ps     +34.6 / +10.6 ps    +35.7 / +11.2 ps
Hold buffers in the final netlist          19,168              14,930              15,226
Router violations                          0                   0                   0
=========================================  ==================  ==================  ==================

The project's flat timing check on fec-38 with the engine of
``build/flow/tile_engine-a4`` passes in both modes at both corners::

    mode   corner  setup WNS    setup TNS  hold WNS   hold TNS  crossing setup  crossing hold   (ps)
    func   slow         11.7          0.0      20.7        0.0            53.9           59.0
    func   fast        202.8          0.0       8.1        0.0           255.5           25.3

Sign-off
--------

The first run of sign-off's slack, electrical and clocks checks on fec-38
(``build/signoff/a4_3``, ``-j 1``) ended in an error on all three after
2,028 s: its session for mission mode at TT was killed (``openroad exited
with -9``) while two other sign-off runs of the top shared the machine. Its
session at SS had finished and written its reports, whose worst mission
setup path has +24.0 ps and worst hold path +32.9 ps (fec_final_timing on
fec-36: +14.0 ps). A second run (``build/signoff/a4_4``) ended the same way
after 2,598 s, its mission session at SS killed. Its mission session at FF
had finished, with the worst hold path at +10.5 ps and the worst setup path
at +194.5 ps. No report of either run lists a violating path. These are the
reports' lines, not a verdict: sign-off's clocks check, and so its port
skew figure, has not run on fec-38, nor have slack and electrical as checks.
Its worst slew in mission mode at SS is the input of an SRAM's own buffer
fed over the long wire, 118 ps against a limit of 320 ps.

Sign-off on fec-38
------------------

With the machine free of the whole run, ``signoff run signoff/fec.toml --only
clocks,slack,electrical -D layout=build/flow/fec-p3 -j 2 --out build/signoff/fec38_timing``
ran in 81 minutes. ``make gds LEVEL=fec`` at ``4000845`` with eight threads then gave this
final DEF byte for byte in ``build/flow/fec``::

    PASS  electrical   13 of 13 items passed, 3134 s
    PASS  slack        42 of 42 items passed, 3136 s
    FAIL  clocks       16 of 17 items passed, 4851 s
            fail pending/port_skew/func/*/clk: nothing fails under the pending row fec:clocks:port_skew/func/*/clk: remove the row

    port_skew/func/SS/clk pass 0.025247 ns (at most 0.037035), u_map.flush_data_east_3[157]$_DFF_P_/CLK at 0.5616, mean 0.5364; 0 of 376 port registers over
    port_skew/func/TT/clk pass 0.020754 ns (at most 0.037035), ...; 0 of 376 port registers over
    port_skew/func/FF/clk pass 0.020631 ns (at most 0.037035), ...; 0 of 376 port registers over

The only failure was the pending row for the port skew of fec-36, which has come out. Setup is
+24.0 ps at SS (u_exposure.g_side[1].u_side.head_select[5] to issue_request[97]) and hold
+10.5 ps at FF in both modes; clock slew at TT 30.5 ps. The other checks have not run on fec-38.
