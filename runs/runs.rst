Runs
====

Each run that decided something has a record beside this file. Slack is at the
SS corner in ps, with ideal clocks before the clock tree. Area is that of the
cells, taps and macros in um\ :sup:`2`; cells are the placed standard cells
without taps. fec-1 and fec-2 read the RTL of commit c5e5d40, and for the
runs up to fec-2 the commit column gives the flow's. From tile_engine-3 on it
gives the RTL's, and each record names the flow's. fec-3-plain is fec-3 with
the plain accumulate loop (see accumulate_loop), and sizing records the cell
counts at synthesis and the lane count. fec-6 tried a flow change that was
not kept, and tile_engine-7 a first version of the clock gates' move (see
tile_engine-8). Of fec-11 to fec-27 only the band regions (fec-14, fec-16),
the freed north band and intake (fec-18), the second setup repair (fec-19,
fec-23) and the copied selects (fec-24) were kept; each record says why the
others were not. fec-22 was stopped before its placement ended. fec-26 and
fec-27 placed RTL changes on top of c9e80a2 that were never committed, and
their records give the changes. fec-route-10 to fec-route-12 share one
record; fec-route-13 to fec-route-15 ran the RTL of dd74fd9 with the back-end
changes that their records give, and their overflow is in tracks at
placement (fec-route-13: overflowing markers at global route; from
fec-route-16 on the tracks over the adjusted capacity at global route, all
of them with free tracks). fec-route-18's slack and hold are sign-off's
(mission mode, SS and FF), its DRC count that of sign-off's routing check. fec-28 to
fec-34 tried placement boxes for single units and register copies (fec-32 to
fec-34 on RTL changes that were never committed, as their records give); of
these only fec-30's placement script was kept. fec-33 and fec-34 each stand
for several draws of the placer's seed, and their rows give the flow's own
draw. fec-t1 to fec-t7 ran the clock tree stage alone on fec-36's
placement, the first five with versions of the tree scripts that were never
committed (fec-37 gives them). fec-37 and fec-38 are the top from a clean
folder with the trees of 47322c6 and 3bddd8d. fec-signoff-1 is the whole
sign-off run on fec-36 and fec-signoff-2 that on fec-38 (rebuilt at 6566779), their slack and
hold sign-off's (mission mode, SS and FF), fec-signoff-2's DRC count that of sign-off's routing
check. tile_engine-13 is the engine rebuilt from an empty folder at 6566779 and signed off again.
fec-eco-1 is the overflow ECO on fec-38's routed database, its slack and hold the flow's. fec-eco-2 is
the same ECO with its new nets renamed, and its first whole sign-off run, killed at 48 GB.
fec-signoff-3 and tile_engine-14 are one ``make signoff`` from an empty build folder at 1f65f7c,
both SIGNOFF PASS, and handoff-1 the hand-off views of both revisions. fec-eco-3 is the ECO
revision's first whole sign-off run to its end: 30 checks passed, and record failed for want of
a recorded row. fec-eco-4 is the same run with ``--record``: 30 checks passed and the figures
were recorded, and record failed on the pending row that still named them. equiv-steps records
the equivalence check made in steps, which proves the routed top and the ECO netlist.
tile_engine-15 is the engine's whole sign-off on a fresh machine. fec-39 took the STATUS fix
into the top by a new run, which missed setup and was not kept; fec-40 takes it as a patch of
eight cells on the routed base of the frozen RTL, with fec-38's placement and routing, and
fec-eco-5 is the overflow ECO built again on fec-40, and fec-signoff-4 the base top's whole
sign-off run on fec-40, SIGNOFF PASS. bench-ratio runs the bench at the ends of the clock range.
fec-eco-6 is the ECO revision's whole sign-off run on fec-eco-5, SIGNOFF PASS.

==============  =======  ===========  =========  ======  ==========  =====  ========  ===  =======  =======
Run             Commit   Level        Stage      WNS     TNS         Hold   Overflow  DRC  Area     Cells
==============  =======  ===========  =========  ======  ==========  =====  ========  ===  =======  =======
tile_engine-1   00c3ccd  tile_engine  placement  +15.0   0           -9.3   not run   n/a  18,653   35,952
fec-1           c5e5d40  fec          placement  -770.2  -1,437,894  -7.6   not run   n/a  216,817  216,967
tile_engine-2   48841d6  tile_engine  placement  +26.5   0           -7.9   not run   n/a  18,653   35,811
fec-2           48841d6  fec          placement  -982.0  -1,780,830  -7.7   not run   n/a  216,676  218,168
tile_engine-3   8e5935f  tile_engine  placement  +12.6   0           -7.6   not run   n/a  18,641   35,777
tile_engine-4   c850f03  tile_engine  placement  +14.2   0           -8.0   not run   n/a  18,664   36,450
fec-3           c850f03  fec          placement  -594.6  -151,611    -7.7   not run   n/a  211,765  158,287
fec-3-plain     c850f03  fec          placement  -459.0  -160,298    -7.7   not run   n/a  211,956  159,665
tile_engine-5   c850f03  tile_engine  cts        +4.7    0           +10.5  not run   n/a  18,846   38,052
tile_engine-6   31907db  tile_engine  placement  +27.5   0           -7.9   not run   n/a  18,668   36,505
fec-4           31907db  fec          placement  -477.0  -84,186     -7.7   not run   n/a  211,570  156,185
fec-5           5c922e2  fec          placement  -326.5  -70,051     -7.6   not run   n/a  212,533  163,618
tile_engine-8   31907db  tile_engine  cts        +13.6   0           +10.3  not run   n/a  18,798   37,433
fec-6           5c922e2  fec          placement  -457.4  -96,372     -7.6   not run   n/a  212,545  163,798
fec-7           13e70b7  fec          placement  -332.7  -24,308     -7.6   not run   n/a  212,254  160,682
fec-8           9b64b06  fec          placement  -413.6  -22,253     -7.6   not run   n/a  212,520  162,939
fec-9           90c96f2  fec          placement  -535.1  -33,138     -7.7   not run   n/a  212,344  162,311
fec-10          4a93436  fec          placement  -226.1  -14,011     -7.7   not run   n/a  212,207  159,484
fec-11          85d930a  fec          placement  -743.6  -44,320     -7.5   not run   n/a  214,526  183,099
fec-12          85d930a  fec          placement  -1236   -121,822    -7.6   not run   n/a  214,526  183,099
fec-13          85d930a  fec          placement  -10512  -4.96e7     -9.2   not run   n/a  220,072  252,410
fec-14          85d930a  fec          placement  -785.0  -18,221     -7.6   not run   n/a  213,930  179,751
fec-15          36ee232  fec          placement  -1521   -160,680    -7.7   not run   n/a  212,367  161,116
fec-16          36ee232  fec          placement  -176.3  -11,045     -7.6   not run   n/a  213,455  174,259
fec-17          36ee232  fec          placement  -385.6  -16,932     -8.2   not run   n/a  213,487  175,254
fec-18          36ee232  fec          placement  -207.0  -3,033      -7.2   not run   n/a  213,123  170,336
fec-19          0b6444f  fec          placement  -305.6  -14,318     -7.1   not run   n/a  213,708  175,428
fec-20          0b6444f  fec          placement  -547.7  -128,655    -7.6   not run   n/a  213,954  179,098
fec-21          0b6444f  fec          placement  -281.9  -9,840      -0.0   not run   n/a  214,558  186,816
fec-23          0b6444f  fec          placement  -214.4  -3,706      -7.4   not run   n/a  214,043  180,947
fec-24          281f709  fec          placement  -64.7   -634        +0.7   not run   n/a  213,282  170,470
fec-25          b7c8777  fec          placement  -528.4  -13,476     -7.0   not run   n/a  213,674  178,934
fec-26          c9e80a2  fec          placement  -295.0  -13,296     -7.6   not run   n/a  213,288  171,664
fec-27          c9e80a2  fec          placement  -642.3  -22,417     -7.5   not run   n/a  213,735  177,831
fec-pg-0        85d930a  fec          placement  -228.8  -16,404     -7.7   143,168   n/a  212,409  161,507
fec-pg-1        85d930a  fec          placement  -195.6  -11,895     -7.6   140,061   n/a  212,389  161,160
tile_engine-9   c850f03  tile_engine  sign-off   +14.9   0           +7.0   0         0    18,893   38,683
tile_engine-10  cd731d5  tile_engine  sign-off   +14.9   0           +7.0   0         0    18,893   38,683
tile_engine-11  714613b  tile_engine  sign-off   +14.9   0           +7.0   0         0    18,893   38,683
tile_engine-12  614b08e  tile_engine  sign-off   +14.9   0           +7.0   0         0    18,893   38,683
tile_engine-13  6566779  tile_engine  sign-off   +14.9   0           +7.0   0         0    18,893   38,683
fec-route-1     a22e016  fec          cts        -305.5  -39,662     -81.3  GRT fail  n/a  216,671  202,575
fec-route-13    dd74fd9  fec          grt        -373.9  -149,688    -45.1  16,982    n/a  215,740  189,564
fec-route-14    dd74fd9  fec          route      -228.7  -12,202     -19.3  64,361    896  214,642  182,791
fec-route-15    dd74fd9  fec          finish     -154.7  -5,357      +10.4  90        100  217,803  217,339
fec-route-16    dd74fd9  fec          gds        +6.5    0           +10.5  107       100  215,044  183,022
fec-route-17    dd74fd9  fec          gds        -23.1   -258        +11.4  138       0    215,705  189,056
fec-route-18    dd74fd9  fec          sign-off   +0.3    0           +10.9  138       24   215,777  189,926
fec-28          dd74fd9  fec          placement  -461.5  -45,322     -7.6   not run   n/a  214,940  189,895
fec-29          dd74fd9  fec          placement  -946.4  -94,645     -6.3   not run   n/a  215,514  199,055
fec-30          dd74fd9  fec          placement  -60.1   -199        -7.2   not run   n/a  213,495  174,422
fec-31          dd74fd9  fec          placement  -88.5   -654        -7.4   not run   n/a  213,961  178,851
fec-32          dd74fd9  fec          placement  -46.1   -201        -6.6   not run   n/a  214,316  183,274
fec-33          dd74fd9  fec          placement  -17.3   -17         -7.0   not run   n/a  214,797  185,246
fec-34          0c8b1cb  fec          placement  +2.0    0           -7.7   not run   n/a  212,693  164,569
fec-35          73f6f48  fec          placement  +4.4    0           -7.6   not run   n/a  212,270  162,101
fec-36          70288a6  fec          routed     +1.7    0           +10.6  0         0    n/a      n/a
fec-t1          714613b  fec          cts        -14.6   n/a         +10.0  not run   n/a  n/a      n/a
fec-t2          714613b  fec          routed     +22.3   0           +10.9  n/a       0    n/a      n/a
fec-t3          714613b  fec          cts        -9.9    n/a         +10.0  not run   n/a  n/a      n/a
fec-t4          714613b  fec          routed     +29.5   0           +10.7  n/a       0    n/a      n/a
fec-t5          714613b  fec          routed     +16.5   0           +10.8  n/a       0    n/a      n/a
fec-t6          47322c6  fec          routed     +34.6   0           +10.6  n/a       0    n/a      n/a
fec-37          47322c6  fec          routed     +34.6   0           +10.6  n/a       0    n/a      n/a
fec-t7          3bddd8d  fec          routed     +35.7   0           +11.2  n/a       0    n/a      n/a
fec-38          3bddd8d  fec          routed     +35.7   0           +11.2  n/a       0    n/a      n/a
fec-signoff-1   714613b  fec          sign-off   +14.0   0           +10.5  n/a       n/a  n/a      n/a
fec-signoff-2   6566779  fec          sign-off   +24.0   0           +10.5  n/a       0    n/a      n/a
tile_engine-14  1f65f7c  tile_engine  sign-off   +14.9   0           +7.0   n/a       0    n/a      n/a
fec-signoff-3   1f65f7c  fec          sign-off   +24.0   0           +10.5  n/a       0    n/a      n/a
fec-eco-1       659b9de  fec ECO      ECO        +30.4   0           +10.8  n/a       0    n/a      n/a
fec-eco-2       365f381  fec ECO      ECO        +30.4   0           +10.8  n/a       0    n/a      n/a
fec-eco-3       a09032a  fec ECO      sign-off   +23.0   0           +10.1  n/a       0    n/a      n/a
fec-eco-4       455e470  fec ECO      sign-off   +23.0   0           +10.1  n/a       0    n/a      n/a
tile_engine-15  11ebe23  tile_engine  sign-off   +14.9   0           +7.0   n/a       0    n/a      n/a
fec-39          8dd1e15  fec          routed     -73.2   -169        +11.0  n/a       0    n/a      n/a
fec-40          8dd1e15  fec          routed     +35.7   0           +11.2  n/a       0    n/a      n/a
fec-eco-5       8dd1e15  fec ECO      ECO        +30.4   0           +10.8  n/a       0    n/a      n/a
fec-signoff-4   8dd1e15  fec          sign-off   +24.0   0           +10.5  n/a       0    n/a      n/a
fec-eco-6       4d39fe4  fec ECO      sign-off   +24.0   0           +10.1  n/a       0    n/a      n/a
==============  =======  ===========  =========  ======  ==========  =====  ========  ===  =======  =======
