fec-route-10 to fec-route-12: macros on the tracks, the trunk tree
==================================================================

These three runs were made on the previous machine and left no record at
the time; what follows is taken from the commits that kept their changes
(``4653fbb``, ``bc85237``, ``c368089`` and ``99732f2``). Their build folders
are gone, so no figure here can be read again.

fec-route-10 placed every top macro at the nearest height that puts its
signal pins on the M4 tracks, after fec-route-1 had found all 34 of them
off the tracks. The engines, SRAMs and regfiles all landed on them, and the
channel between the engine rows narrowed to 9.96 um.

fec-route-11 reached global route, which overflowed in the logic bands
between the inner macro columns and the engines (the bands were 25 um
wide). fec-route-12 brought the top's own clock tree: a trunk from the south
pin up the channel between the engine columns, twelve region taps and the
four engine pins, every clock gate copied per region and 60 um square, and
the taps padded to one latency at the fast corner. The regions came out
within 14 ps, and hold repair put in 2,163 scan-input hold buffers against
6,774 with a balance at the slow corner. The route was then taken on with
its congestion: repair on the global route's detours held repair_design for
1,024 s on 2,425 slew violations, so that repair was switched off, and the
detailed route was cut off after 900 s at 61,885 violations. Extraction of
that layout met 13,986 connection faults.

=====================  ==============  ===============================
Figure                 fec-route-11    fec-route-12
=====================  ==============  ===============================
Clock tree             tree builder    trunk, 12 region taps, 4 engines
Global route           overflow        overflow, taken on
Detailed route         not run         61,885 violations after 900 s
=====================  ==============  ===============================

What failed or was not checked
------------------------------

Neither run was timed after routing, and neither reached sign-off. The
cause of the bands' overflow was not found in these runs (see
fec-route-13 and fec-route-14).
