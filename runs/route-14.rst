route-14: padding, repair prices, and r13b again
================================================

Route-13 left the centre as the crowded place, and the router asked for more
room there (a lower density or more padding). The lower density had already
failed (r13d). These trials followed:

- r14a and r14b: a site of padding on each side of every cell, in global
  and detailed placement (r14a) or in detailed placement alone (r14b).
  Both stopped in detailed placement, where the placer's own check failed
  on taps and port registers, which stand fixed a site from their neighbours
  (DPL-0011, "Padding check failed"). flow/padding.tcl now gives fixed
  cells no padding.
- r15a: the flow of r13b with only the read-ahead data levels in the
  strips (as r13c), and the repair priced at 20% of area for 1% of period
  with ends within reach closed as well.
- r14c: r15a with the padding.
- r16a: r13b again from the committed flow, with the strips on row edges
  (design review G6) and the read-ahead counts back in the strips.

============================== =========== ========== ==========
Figure                         r15a        r14c       r16a
============================== =========== ========== ==========
setup WNS, placed (ps)         -67.7       -74.6      -83.9
setup WNS, tree (ps)           -37.8       -37.2      -84.8
setup WNS, global routes (ps)  -72.2       -87.8      -104.2
insertion / skew, tree (ps)    322.9/55.6  332.4/48.1 306.9/42.5
insertion / skew, global (ps)  406.2/100.6 401.3/89.4 359.6/62.5
hold buffers (area)            4.99%       4.10%      3.70%
tracks over 115%               18,574      11,013     11,020
detailed routing               stopped     1,170 and  1,083 and
                                           unrouted   unrouted
============================== =========== ========== ==========

The padding cut the demand over 115% by 40% against r15a. The higher repair
price cost more than it gained. The tree step took 18 minutes instead of 8,
and at that price the repair on the global routes also changes the clock
tree for misses up to 8% of the period, which took insertion from about 325
to over 400 ps and the port registers to 60 ps from their mean (47 ps
allowed). It is not kept.

r16a, the committed flow of r13b, did not route every net, so r13b's result
was at the edge. The centre stays the limit in all three, and r16a left 901
of its 1,083 violations there, mostly M2 end-of-line between cells.

The worst paths differ by where the read-ahead counts stand. In the strips
(r16a) the aligner's plan loop through the outer columns' counts misses by
104 ps. Free (r14c), the link read loop inside the west link pair misses by
88 ps (design review G2).

Not checked: no GDS and no sign-off run on any of these layouts.
