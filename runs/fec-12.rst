fec-12: field regions with the repair cells let go
==================================================

fec-12 is fec-11 (RTL ``85d930a``) with one change to the placement step: the
cells that global placement and the repairs add to a region's group leave it
again before legalization (15,731 after global placement, 426 and 3,416 after
the two repairs).

==================================  =================  =================
Figure                              fec-11             fec-12
==================================  =================  =================
WNS, TNS at SS (ideal clocks)       -743.6, -44,320    -1,236.2, -121,822
Failing endpoints                   627                1,656
Legalization, mean and largest      2.9, 449.2 um      6.6, 117.3 um
==================================  =================  =================

The worst path stays inside one collector (``split_remainder`` to
``second_slot``, -1,236.2 ps) with full adders driving 12 fF each: the
region at the middle of the field holds two collectors, an arbiter and the
map's stages, about 5,700 registers in some 10,500 um2, and global placement
had packed their gates inside with them. Once released, the legalizer spread
them out of the box. Not kept.
