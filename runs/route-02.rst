route-02: a lower placement density against the overflow
========================================================

The first idea against the overflow of route-01 was to spread the cells,
with a placement density of 0.45 in place of 0.62. Placement and the tree
were otherwise the same (placed WNS +21.5 ps, tree skew 90 ps, insertion
444 ps).

It made the congestion worse. The first routes overflowed by 409,590 tracks
against 356,224, and after 19 rounds by 84,561 against 63,198. The
crossbar and aligner nets cross the die from column to column, so their
demand at each cut is set by the width of the buses that cross it. Spreading
the cells only made those wires longer. The run was stopped in global
routing and the density went back to 0.62.

======== ============ ================ ================ ==========
Density  Placed WNS   First overflow   After 19 rounds  Skew (cts)
======== ============ ================ ================ ==========
0.62     +30.3 ps     356,224          63,198           68.1 ps
0.45     +21.5 ps     409,590          84,561           90.3 ps
======== ============ ================ ================ ==========
