route-03: global routing on the whole of each layer
===================================================

The overflow of route-01 was counted against the capacity that the
platform's layer adjustment of 0.25 leaves. The router also reports the real
tracks, and by those only one gcell edge was short. We tried the adjustment
on the tree of route-01 in global routing alone:

=================================== ================= =================
Adjustment                          Overflow, tracks  Edges short of
                                                      real tracks
=================================== ================= =================
0.25 on M2 to M7 (platform)         44,936            1
0.25 M2, 0.20 M3, 0.10 M4 to M7     4,373             6
0.20 M2, 0.15 M3, 0.05 M4 to M7     2,667             6
0.05 on M2 to M7                    1,461             3
0 on M2 to M7                       1                 1
0.3 within 10 um of the centre      46,944            5
macros, 0 elsewhere
=================================== ================= =================

At every adjustment the router finds 7 to 14% of the die fuller than
detailed routing can fill, at most 120 to 132%, beside the east link macros
or along the top of the data macro row. The last row shows that the demand beside the centre macros
cannot go round them. We gave global routing the whole of every layer
(``flow/route_layers.tcl``).

In the flow, with repair on the global routes, the overflow ended at 2 tracks
on 2 gcell edges and setup missed by 8.1 ps at SS, on the head loop from one
link macro's read data to another's read enable:

.. code-block:: text

   u_store.u_link_memory.g_macro[1].u_ram.u_macro/rdata_out[20]   648.4 ps (clock 408.6)
   ... 23 cells ...
   u_store.u_link_memory.g_macro[0].u_ram.u_macro/ren_in           slack -8.1 ps

The clock tree read 469 ps of insertion and 103 ps of skew on the global
routes, against 402 and 68 on the placement, since the leaf nets now run on
the lower layers. Hold repair had added 11,877 buffers (5.8% of the cell
area) and 16.7% of the cells were SLVT.

Detailed routing went from 58,143 violations to 1,317 in three rounds, then
stopped, and the flow failed on unrouted nets. Of the 1,284 violations in
the report, 880 lie between x 240 and 280 um and y 120 and 180 um, around
the east pair of link macros: end-of-line and metal spacing on M4 and M2,
and shorts on M4 and M6. The router names the wires over those macros, their
pins on M4 and the macro grid's straps as the cause. That area is the same
one that global routing finds overfull.

====== ======= ========= ========= ========= ========== ======= ==========
Stage  WNS ps  TNS ps    Hold SS   Hold FF   Overflow   DRC     Cell um2
====== ======= ========= ========= ========= ========== ======= ==========
cts    +10.1   0         +11.8     +7.0      -          -       16,220
grt    -8.1    -21.6     +13.4     +7.7      2          -       16,780
route  -       -         -         -         -          1,317   -
====== ======= ========= ========= ========= ========== ======= ==========
