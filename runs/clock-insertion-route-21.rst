clock-insertion-route-21: SS insertion delay of release 1.0
===========================================================

The SS insertion-delay report of the layout of route-21 as release 1.0
built it, from ``make clock-check`` inside ``make signoff`` on a clean
checkout of commit ddf3a77, with the SS parasitics that the sign-off run
signoff-03 extracted. The layout routed clean but is not signed off.

::

  # latest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    322.5    335.7    355.5       19.8
  macro        22    294.9    316.6    338.1       21.7
  other     16204    314.3    341.1    388.4       47.3

  # earliest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    278.3    288.6    305.0       16.4
  macro        22    255.3    274.1    293.0       19.0
  other     16204    271.2    294.0    333.9       39.9

  # between groups, late arrival, ps
  groups           mean_gap widest_gap
  port-macro          -19.1       60.6
  port-other           +5.4       65.9
  macro-other         +24.4       93.5

  clock pins 18419
  insertion 388.4 (limit 350)
  skew 93.5 (limit 80)
  port registers from their mean 19.8 (limit 47)

  # pclk flops, late and early arrival, ps
  group     count      min     mean      max  from_mean
  apb_late     61    289.1    294.7    300.3        5.6
  apb_early     61    250.8    255.4    259.7        4.5

=========================== ============= ============= ==========
Figure at SS, extracted      route-19      route-21      limit
=========================== ============= ============= ==========
insertion                    359.5 ps      388.4 ps      350 ps
skew                         67.8 ps       93.5 ps       80 ps
port registers from mean     21.9 ps       19.8 ps       47 ps
=========================== ============= ============= ==========

The whole tree came out about 24 ps later than on route-19 (port registers
335.7 ps against 316.5 ps on average), with the new placement of route-21
and the x8 clock gates. Of the 3,631 clock pins over 350 ps, 2,472 are the
deferred-write registers behind their slot clock gates and 590 the
read-ahead levels in the column strips. Insertion and skew both miss. The
port registers stay within their limit, and the ``pclk`` registers sit
41 ps before the ``clk`` port registers' mean.
