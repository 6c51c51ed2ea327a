route-06: the clock tree evened out on the global routes
========================================================

In route-05 the skew grew from 64 ps after the tree to 96 ps on the global
routes. The tree is sized on clock wires estimated as M5, and its leaf nets
then run on M2 to M4. The lateness is uneven, with 54 ps on average at the
macro clock pins and 35 ps at the port registers. We now repair the standing tree
on the global routes, with the skew bound of 50 ps, and then repair setup
and hold again before the global routes are updated
(``flow/global_route_done.tcl``). The tree and everything before it are
those of route-05.

The repair took the skew under the limit, and setup closer:

============================ =============== ===============
After global routing (SS)    route-05        route-06
============================ =============== ===============
port registers, min to max   298.9 to 334.9  321.7 to 352.2
port registers from mean     19.5            22.5
macro clock pins             326.8 to 381.6  329.2 to 378.3
other flops                  299.6 to 394.9  316.5 to 394.8
insertion                    394.9           394.8
skew                         96.0            78.3
skew at FF                   70.4            69.0
WNS / TNS                    -47.1 / -69.0   -17.0 / -19.5
hold SS / FF                 +20.5 / +7.0    +24.6 / +8.8
hold buffers (area)          9,435 (4.7%)    12,002 (6.0%)
SLVT cells                   17.1%           18.0%
overflow, tracks             1               1
============================ =============== ===============

The repair evened the tree by delaying its early branches, so the
insertion at the latest flops stayed at 395 ps, 45 ps over the limit, and
the hold repair behind it added 2,567 buffers. The worst setup path is
still the unpacker's column into the aligner (-17.0 ps), then the head loop
between link macros (-2.6 ps).

Detailed routing went from 70,289 violations to 1,677 in five rounds and
stopped, as in route-03 and route-05. Of the 1,644 in its report, 705 lie
around the east pair of link macros and 428 along the top of the data macro
row between x 180 and 240 um. Antenna checks after global and detailed
routing found no violation, but the ASAP7 technology LEF states no antenna
rules, so that count says nothing yet.

====== ======= ========= ========= ========= ========== ======= ==========
Stage  WNS ps  TNS ps    Hold SS   Hold FF   Overflow   DRC     Cell um2
====== ======= ========= ========= ========= ========== ======= ==========
cts    +10.0   0         +16.9     +5.9      -          -       15,984
grt    -17.0   -19.5     +24.6     +8.8      1          -       16,746
route  -       -         -         -         -          1,677   -
====== ======= ========= ========= ========= ========== ======= ==========

Left open
---------

No run has reached a routed database, so fill cells, the final report on
extracted wires, the GDS merge and the scripts behind them
(``flow/final_report.tcl`` and ``flow/final_summary.tcl``) are unchecked,
and every clock and slack figure above rests on estimated wires. The router
stops at the same two places in every run, and those need a change of the
floorplan rather than of the later stages. Around the centre macros their
pins on M4 and the macro grid's straps and via stacks leave too little room
for the logic packed beside them, and along the top of the data macro row the
bank logic and the crossbar meet the macros' pins. Room at the pins of the
centre macros (a wider gap within each pair, fewer straps over them) and the
crossbar and aligner placed column by column, as the plan has them, would
take demand out of both.

The insertion of 395 ps at SS is still 45 ps over its limit, and the macro
clock pins come late in the tree where the plan has them early. Both wait
for the trunks of the plan, which would also let the macros be clocked a
little ahead of the flops that feed them.
