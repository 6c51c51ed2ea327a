route-07: global routing against the placement density
======================================================

This is the first layout of the RTL that CI builds (the shifting read-ahead
FIFO, 97,168 cells after synthesis), where route-01 to route-06 had the
read-ahead slots of commit 36154cd (91,005 cells). The flow is that of
route-06 with two changes at the link macros. Each link pair now stands
50 um from the centre instead of 40, and a soft blockage of 3 um lies in
front of each link and state macro's pin edge. The first try stopped in
detailed placement (DPL-0033), because the row end caps beside the macros
stood under the blockage while it was still hard.

At the stock density of 0.62, global routing now fails where route-06 had
passed with one gcell edge over:

::

  [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill,
    up to 177% near (209.8, 20.5) um. With 45711 tracks over 115% and 5071 gcell
    edges short of free tracks (0.6 tracks a crowded gcell), it is unlikely to close
  [ERROR GRT-0116] Global routing finished with congestion.

The hot spot lies in the 10 um gap between columns 3 and 4 at the south edge,
where every east-west wire of the lower half that cannot pass over the data
macros on M6 has to cross. The placer packs the crossbar and aligner logic
at the centre and fills the gaps between the column pairs with their
drivers. The logic uses about a quarter of the room beside the macros, so we
lowered the placement density and let it spread.

============================ =========== =========== =========== ===========
Density (pair offset)        0.62 (40)   0.56 (40)   0.50 (50)   0.45 (50)
============================ =========== =========== =========== ===========
Placed WNS (ps)              +24.4       +35.8       +23.8       +11.9
Tree WNS (ps)                +21.8       +2.4        +25.6       +8.0
Insertion on the tree (ps)   -           -           312.4       302.6
Gcell edges short at the end 5,544       1,162       9           3
Wire length (um)             3,113,635   3,076,961   2,910,764   2,893,531
============================ =========== =========== =========== ===========

The columns are route-07a to route-07c in runs/runs.csv, and the 0.45 run
is route-08. The overflow falls with the density, and so does the wire
length, since detours around the crowded centre shrink. The
runs at 0.56 and 0.62 were stopped after global routing. A side run with the
clock leaf nets on M4 to M7 was stopped with them, since its placement was
the failing 0.50 one.

Left open
---------

The pair offset changed together with the density between the 0.56 and 0.50
columns, so its own share is not known.
