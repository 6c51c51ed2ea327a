clock-insertion-route-19: SS insertion delay of route-19 for the hand-off
=========================================================================

The SS insertion-delay report of the layout of route-19, the first layout on
the frozen outline whose nets all routed and that went through sign-off
(run signoff-02). It comes from ``make clock-check`` on the final DEF, with
the SS parasitics that the sign-off command extracted in signoff-02. The
layout still has 421 routing violations, so the figures are those of a
layout that is not signed off.

::

  # latest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    294.6    316.5    330.5       21.9
  macro        22    296.0    312.6    331.6       19.0
  other     16204    291.7    317.3    359.5       42.2

  # earliest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    253.7    273.3    285.0       19.7
  macro        22    255.8    270.4    287.1       16.7
  other     16204    251.4    273.5    309.0       35.5

  # between groups, late arrival, ps
  groups           mean_gap widest_gap
  port-macro           -3.9       37.0
  port-other           +0.8       64.9
  macro-other          +4.7       63.5

  clock pins 18419
  spread between group means 4.7
  insertion 359.5 (limit 350)
  skew 67.8 (limit 80)
  port registers from their mean 21.9 (limit 47)

  # pclk flops, late and early arrival, ps
  group     count      min     mean      max  from_mean
  apb_late     61    274.7    275.7    276.6        1.0
  apb_early     61    238.6    239.2    239.8        0.7

=========================== ============= ============= ==========
Figure at SS, extracted      route-08      route-19      limit
=========================== ============= ============= ==========
insertion                    368.7 ps      359.5 ps      350 ps
skew                         90.9 ps       67.8 ps       80 ps
port registers from mean     18.0 ps       21.9 ps       47 ps
pclk registers, late mean    112.9 ps      275.7 ps      -
=========================== ============= ============= ==========

Skew and the port registers now meet their limits. Insertion misses by
9.5 ps, at the deferred-write registers in the column channels behind their
slot clock gates (other group). The pclk tree now starts behind a chain of
delay buffers that brings its registers to within 41 ps of the clk port
registers' mean, for the shift mode, in which one tester clock drives both
trees (runs/clock-01.rst).
