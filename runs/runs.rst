Runs
====

WNS and TNS are setup figures at the slow corner in mode func, and hold is
the worst hold slack at the fast corner in either mode. From run 002 on
they come from extracted parasitics. Overflow counts the global-route edges
over their adjusted capacity (none was over its real track count). Area is
the design area with the macros, and utilization of the core. Runs up to
031 are of ``salida_agg``; run 032 is the first of ``salida_agg64``, and
from there a row gives ``salida_agg64`` unless it names ``salida_agg``.

============================  ==========  ============  =========  =========  ========  ==================  =====  ===============
Run                           Date        Stage         WNS (ns)   TNS (ns)   Hold      Overflow            DRC    Area
============================  ==========  ============  =========  =========  ========  ==================  =====  ===============
000-first-placement           2026-12-25  placement     -8.00      -8.00      n/a       not routed          n/a    2.978 mm2, 45%
001-tree-settings             2026-12-25  clock tree    -10.45     -10.45     0.100     not routed          n/a    3.046 mm2, 43%
002-first-route               2026-12-25  GDS           -10.59     -10.59     0.063     611 edges           0      3.055 mm2, 43%
003-slew-margin               2026-12-25  GDS           -10.08     -10.08     0.053     274 edges           0      3.018 mm2, 43%
004-insertion-delay           2026-12-25  clock tree    n/a        n/a        n/a       not routed          n/a    n/a
005-clock-trunk               2026-12-25  clock tree    n/a        n/a        n/a       not routed          n/a    n/a
006-electrical                2026-12-25  GDS           +0.614     0.000      0.100     357 edges           0      3.030 mm2, 43%
007-clock-slew                2026-12-25  GDS           +0.610     0.000      0.094     376 edges           0      3.029 mm2, 43%
008-first-signoff             2026-12-25  sign-off      +0.855     0.000      0.044     n/a                 3.2 M  3.030 mm2, 43%
009-signoff-freeze            2026-12-25  sign-off      +0.712     0.000      0.068     n/a                 n/a    3.030 mm2, 43%
010-drc-lvs                   2026-12-25  DRC, LVS      n/a        n/a        n/a       n/a                 1      3.030 mm2, 43%
011-npc-fix-trial             2026-12-25  GDS           +1.006     0.000      0.036     n/a                 n/a    n/a
012-clock-reach               2026-12-25  GDS           +1.496     0.000      0.092     0 edges             n/a    n/a
013-channels-56               2026-12-25  GDS           +0.731     0.000      0.083     0 edges             n/a    2.978 mm2, 42%
014-signoff-layout-56         2026-12-25  sign-off      +0.814     0.000      0.068     n/a                 0      2.978 mm2, 42%
015-whole-signoff             2026-12-26  sign-off      +0.810     0.000      0.068     n/a                 0      2.978 mm2, 42%
016-release-attempt           2026-12-26  release       +0.810     0.000      0.068     n/a                 0      2.978 mm2, 42%
017-release                   2026-12-26  release       +0.810     0.000      0.068     n/a                 0      2.978 mm2, 42%
018-eco1-trial                2026-12-26  ECO           +0.810     0.000      0.066     n/a                 n/a    2.979 mm2, 42%
019-eco1-signoff              2026-12-26  ECO sign-off  +0.810     0.000      0.066     n/a                 0      2.979 mm2, 42%
020-release-1.1               2026-12-26  release       +0.810     0.000      0.066     n/a                 0      2.979 mm2, 42%
021-scripted-tree             2026-12-26  sign-off      +1.148     0.000      0.056     n/a                 0      3.015 mm2, 43%
022-robustness                2026-12-26  GDS, 3 of 8   n/a        n/a        0.013     5 copies stopped    n/a    n/a
023-release-1.2               2026-12-26  release       +1.148     0.000      0.056     n/a                 0      3.015 mm2, 43%
024-channel-budget            2026-12-26  GDS           +1.265     0.000      0.116     332 edges           0      3.027 mm2, 43%
025-two-pass-balance          2026-12-26  GDS           +1.002     0.000      n/a       n/a                 0      n/a
026-robustness-1.3            2026-12-26  GDS, 7 of 8   n/a        n/a        0.106     1 copy stopped      0      n/a
027-candidate-signoff         2026-12-26  sign-off      +1.307     0.000      0.111     n/a                 0      3.027 mm2, 43%
028-candidate-clock           2026-12-26  sign-off      +0.961     0.000      0.100     207 edges           0      3.018 mm2, 43%
029-causes-fixed              2026-12-26  sign-off      +1.434     0.000      0.113     208 edges           0      3.016 mm2, 43%
030-robustness-1.3            2026-12-26  GDS, 8 of 8   n/a        n/a        0.099     0 copies stopped    0      n/a 
031-release-1.3               2026-12-26  release       +1.434     0.000      0.113     n/a                 0      3.016 mm2, 43%
032-salida_agg64-first-pass   2026-12-27  sign-off      +0.396     0.000      0.113     0 edges             0      4.325 mm2, 44%
033-salida_agg64-margin       2026-12-27  sign-off      +0.449     0.000      0.112     106 edges           0      4.325 mm2, 44%
034-robustness-2.0            2026-12-27  GDS, 8 of 8   -1.752     n/a        0.075     n/a                 0-4    n/a
035-release-2.0-candidate     2026-12-27  release       +0.449     0.000      0.112     n/a                 0      4.325 mm2, 44%
036-synthesis-and-eco         2026-12-27  sign-off      +0.763     0.000      0.107     700 edges           0      4.330 mm2, 44%
037-robustness-2c6484e        2026-12-27  GDS, 8 of 8   -0.583     n/a        0.041     n/a                 0-1    n/a
038-whole-signoff-2c6484e     2026-12-27  sign-off      +0.763     0.000      0.107     n/a                 0      4.330 mm2, 44%
039-read-data-repair          2026-12-28  sign-off      +0.311     0.000      0.111     n/a                 0      4.330 mm2, 44%
039, ``salida_agg``           2026-12-28  sign-off      +1.067     0.000      0.101     n/a                 0      3.011 mm2, 43%
============================  ==========  ============  =========  =========  ========  ==================  =====  ===============

Every negative WNS in this table is one path, from ``scan_in[6]`` to the
scan input of the first clk_ts flop of chain 6, which the functional
constraints time from clk_core into clk_ts. The worst clk_core setup slack
in run 003 is +1.047 ns.
