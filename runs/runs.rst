Runs
====

Each run that decided something has a record beside this file. Slack is at the
SS corner in ps, with ideal clocks before the clock tree. Area is that of the
cells, taps and macros in um\ :sup:`2`; cells are the placed standard cells
without taps. The top's runs read the RTL of commit c5e5d40; the
commit column gives the flow's.

=============  =======  ===========  =========  ======  ==========  ====  ========  ===  =======  =======
Run            Commit   Level        Stage      WNS     TNS         Hold  Overflow  DRC  Area     Cells
=============  =======  ===========  =========  ======  ==========  ====  ========  ===  =======  =======
tile_engine-1  00c3ccd  tile_engine  placement  +15.0   0           -9.3  not run   n/a  18,653   35,952
fec-1          c5e5d40  fec          placement  -770.2  -1,437,894  -7.6  not run   n/a  216,817  216,967
tile_engine-2  48841d6  tile_engine  placement  +26.5   0           -7.9  not run   n/a  18,653   35,811
fec-2          48841d6  fec          placement  -982.0  -1,780,830  -7.7  not run   n/a  216,676  218,168
=============  =======  ===========  =========  ======  ==========  ====  ========  ===  =======  =======
