002 First route to GDS
======================

The first complete run took the placed design through the tree, repair at
both corners, hold repair in shift, global and detailed routing, fill,
extraction with the kit's calibre rules and the GDS merge. Each stage ran
in under a minute, and detailed routing ended clean after six passes.

::

   [INFO GRT-9010] 611 gcell edges exceed the adjusted capacity by 1019 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.

The global-route overflow sits at the west mouth of the write channel
between macro rows 1 and 2, in the 60 um gap between the macro columns, and
along the east core edge where the AXI pins are. It is overflow against
the reduced capacity only (met1 0.45, met2 0.35, met3 0.15, met4 0.10), and
the router closed it.

After extraction, 14 pins on clock and data nets sat exactly at the SDC's
0.5 ns slew limit at the slow corner, with a slack of -0.00 ns. Repair had
met the limit on estimated wires with no margin. Hold at the fast corner was
+0.063 ns in mode func.

The clock measurement gave an insertion delay of 4.33 ns on clk_core and
4.18 ns on clk_fab at the slow corner, over their limits of 3.5 and 4.0 ns.
Skew and crossing figures were within 0.6 ns.
