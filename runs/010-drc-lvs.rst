Run 010: DRC and LVS of the corrected GDS
=========================================

Run 008 had found the MX macros one macro height low in the GDS, which
gave about 3.2 million DRC markers and an LVS cell mismatch. After the
merge was given absolute LEF paths (commit e17a539), the GDS of the
frozen layout (commit f98a73b, the same database as run 009) was checked
again with ``--only drc,lvs``. DRC took 26 minutes.

::

    FAIL  lvs   10 of 11 items passed, 785 s
          fail pending/*: nothing fails under the pending row salida_agg:lvs: remove the row
    OPEN  drc   3 of 4 items passed, 1550 s
          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged
          if less than : 0.27um' at (1007.02, 1307.22) in salida_agg

LVS is clean. The one DRC marker sits where ``_35141_`` (and2_0 at
x = 1006.94 um) abuts ``_35184_`` (o21ai_0 at x = 1005.10 um) in the row at
y = 1305.6 um. The o21ai_0's npc shape reaches its right edge between
y = 0.975 and 1.705 um of the cell, and the and2_0's reaches its left edge
between 0.975 and 1.345 um, so the merged shape has a notch under 0.27 um.

============================  ==================  ==================
Figure                        Run 008             Run 010
============================  ==================  ==================
DRC markers                   about 3.2 million   1
LVS                           cells differ        clean
============================  ==================  ==================

Run 011 tried the fix.
