fec-31: issue boxes and answer strips on the flow of fec-30
===========================================================

After fec-28 the unit regions were cut back to the boxes whose registers had
met there, and made smaller where they shared space. A unit region was built by a version of
``flow/place_initial.tcl`` that was not kept, before the first global
placement, from a list in the placement settings: each box has its edges on the core
or on a named group of macros, moved by an offset, and holds the named
registers and every gate whose loads are all members. fec-31 has six on the RTL
of ``dd74fd9`` with the placement script of fec-30:

* ``issue_west`` and ``issue_east`` (23 x 30 um, 28% full), the exposure
  side's four-way request select with its selects, grant state and remote
  queue state, in the logic band just north of the south quadrant's macros;
* ``answer_nw`` to ``answer_se`` (66 x 7 um), each quadrant's answer selects
  and answer register along the core edge beyond its macros, away from the
  strip where the quadrant's read and write registers meet.

==================================  =================  =================
Figure                              fec-30             fec-31
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -60.1, -199        -88.5, -654
Failing endpoints                   7                  13
Slew violations (DRV report)        4                  0
Placed standard cells               174,422            178,851
Accumulate loop slack               +208.4 ps          +174.1 ps
==================================  =================  =================

Every issue path and every answer select to answer register path met. Eight
of the 13 failing ends were the south-east quadrant's answer selects, which
now stood at the south edge and took their reset from the map's single copy
in the west field::

    Startpoint: core_reset_copy_n[1]$_DFF_P_      169.9, 285.1 um
    Endpoint: u_map.answer_select[47]$_DFF_P_     558.5, 5.9 um
                                   -88.47   slack (VIOLATED)

One scan input missed as well (``scan_in[74]`` to the north-west collector's
FIFO, -21.5 ps, 185 ps of input delay and about 400 um from the south edge).
fec-32 gives the answer selects their quadrant's reset. The bench and
equivalence were not run (no RTL change).
