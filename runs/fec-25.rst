fec-25: a gain and target copy for each dose lane
=================================================

``b7c8777`` gave each dose lane its own copy of gain and target, since the
single copies of fec-24 sat in the north band, up to 415 um from a lane
(-64.7 ps). The flow was that of fec-24.

==================================  =================  =================
Figure                              fec-24             fec-25
==================================  =================  =================
Top RTL                             ``281f709``        ``b7c8777``
WNS, TNS at SS (ideal clocks)       -64.7, -634        -528.4, -13,476
Failing endpoints                   38                 181
==================================  =================  =================

The 96 new registers moved the placement as a whole. The first setup repair
ended at -1,163.2 ps, and units that no region holds settled apart: the dose
unit's reduction from ``meet_largest`` in the east field to
``merged_largest`` in the west (-528.4 ps), the sequencer's ``core_idle`` in
the south band against the ring crossing's configuration (-297.3 ps), and a
south-east collector's head in the south band (-186.3 ps). The lanes' gain and
target now met. The change was taken back (``af2f6bb``), so the RTL at the
head equals fec-24's. The run shows how much the top's free units still
depend on the draw of the placement: they need homes of their own, and a
region only serves a unit whose logic can stand alone in its box.
