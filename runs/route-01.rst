route-01: first clock tree and global route
===========================================

This is the first run past placement, on the placement of the RTL after
commit 9e0a1d1 with the read column change that followed it (18,474 scan
flops, die 431.6 by 215.8 um, placed WNS +30.3 ps, hold +19.4 ps). The
clock tree is the stock one with our settings: LVT buffers (BUFx4, BUFx8 and
BUFx12f, a BUFx16f at the root), a skew bound of 50 ps, clock wires estimated
as M5, and a rule of double width and spacing on the 334 trunk nets. The port
budgets are read again from the built tree, and timing is repaired at SS for
setup and at SS and FF for hold with 5 ps of hold margin.

After the tree the block meets timing at both corners:

========================= ========== ========== ========== =========
Group (SS)                Count      Min ps     Mean ps    Max ps
========================= ========== ========== ========== =========
port registers            2,193      340.9      355.8      367.9
macro clock pins          22         344.1      354.5      377.3
other flops               16,220     333.8      359.8      401.9
========================= ========== ========== ========== =========

Skew over all sinks is 68.1 ps at SS and the port registers lie within
14.9 ps of their mean, but the latest flops see 402 ps, over the 350 ps
limit. Hold repair added 7,835 buffers (4.0% of the cell area), and 12.5% of
the cells are SLVT.

Global routing then overflowed by 44,942 tracks on 36,601 gcell edges,
against the quarter of every layer that the platform holds back. The overflow
is three quarters horizontal and lies between the data macro row and the
centre macros (x 160 to 280 um, y 80 to 180 um), where the placer has packed
the packer crossbar, the read-ahead buffer and the aligner together instead
of column by column. Summed overflow per 40 by 20 um tile, from the
congestion report, south at the bottom:

.. code-block:: text

         0-40  40-80 80-120 120-160 160-200 200-240 240-280 280-320 320-360
   160     0      0      0      1    1104    1105     906      0      0
   120     0      0      0     20    1667    1606    2355      4      0
   100     0      0      0     54    2225    2042    3033    147      0
    80    12     18     53    284    2816    2070    2720    458     55
    60     1      1     45     96     410     191     221     58     48

The detours cost the clock tree as well as the data. After repair on the
global routes, setup missed by 121.8 ps (TNS -10.2 ns) on the packer's write
data into the data macros, and the clock insertion read 546 ps with 181 ps of
skew. Detailed routing was stopped at its start, since the overflow had to go
first.

The overflow of these runs, here and in ``runs.csv``, is in tracks as global
routing counts it, not the placer's share of the placement runs.

====== ======= ========= ========= ========= ========== ==========
Stage  WNS ps  TNS ps    Hold SS   Hold FF   Overflow   Cell um2
====== ======= ========= ========= ========= ========== ==========
cts    +10.1   0         +11.8     +7.0      -          16,220
grt    -121.8  -10,243   +16.3     -0.8      44,942     16,922
====== ======= ========= ========= ========= ========== ==========
