clock-insertion-route-08: SS insertion delay of route-08 for the hand-off
=========================================================================

This is the SS insertion-delay report that the chip's clock and the
neighbours' timing are planned from. It comes from ``make clock-check`` on the
final DEF of route-08, with the SS parasitics that the sign-off command
extracted in sign-off run signoff-01. route-08 predates the frozen outline
(435.29 by 217.64 um against 423.48 by 211.74 um), its tree is the tree
builder's own without the planned trunks, and its routing ends with 401
violations. Every figure here will change with the final layout.

The clock check used to read ``6_final.spef`` from the flow's results. The
flow's extraction refuses a layout with shorts and writes none, so on
route-08 the script stopped at once::

  CLOCK CHECK FAILED: parasitics file .../base/6_final.spef cannot be read

The figures in runs/signoff-01.rst came from the same script pointed at the
sign-off run's parasitics. The check now reads ``SS.spef`` from the sign-off
run's parasitics folder (``SIGNOFF_PARASITICS``, build/signoff/parasitics by
default), and reports more:

======================== ========================= ==============================
make clock-check         before                    now
======================== ========================= ==============================
parasitics               flow's ``6_final.spef``   sign-off run's ``SS.spef``
on route-08              stops on the missing file report, fails on insertion
                                                   and skew
arrival by group         late                      late and early
between groups           spread of the means       mean and widest gap of each
                                                   pair
``pclk`` flops           not reported              late and early
every clock pin          not listed                18,480 pins in
                                                   ``clock_insertion_ss_pins.rpt``
======================== ========================= ==============================

The command, with the earlier run's folders only read::

  make clock-check FLOW_WORK=/var/cache/pb-build/flow \
    SIGNOFF_PARASITICS=/var/cache/pb-build/signoff/parasitics CHECK_THREADS=2

Report
------

::

  # latest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    293.0    307.0    325.0       18.0
  macro        22    303.0    319.7    334.9       16.7
  other     16204    277.9    311.9    368.7       56.8

  # earliest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    253.4    265.2    280.5       15.3
  macro        22    263.8    278.8    293.1       15.1
  other     16204    241.0    269.1    317.0       47.9

  # between groups, late arrival, ps
  groups           mean_gap widest_gap
  port-macro          +12.7       41.9
  port-other           +4.9       75.8
  macro-other          -7.8       65.8

  # pclk flops, late and early arrival, ps
  group     count      min     mean      max  from_mean
  apb_late     61    111.3    112.9    113.7        1.6
  apb_early     61     95.9     96.5     97.3        0.8

Arrivals count from the ``clk`` (or ``pclk``) pin with the mode func
constraints, the input driver on the clock pin and the 5% derates. The port
group holds the 2,193 registers fixed in the band along the north edge. Seven
north pins (``ingress_valid`` among them) have no register of their own and
are not counted there.

============================== ========= ========= ========
Figure                         route-08  Limit     Verdict
============================== ========= ========= ========
insertion, latest pin          368.7 ps  350 ps    fail
skew over all pins             90.9 ps   80 ps     fail
port registers off their mean  18.0 ps   47 ps     pass
============================== ========= ========= ========

The late figures are those of runs/signoff-01.rst, as they must be with the
same layout and parasitics. Both misses are in the other flops, whose latest
pin lies 56.8 ps after their mean. The plan wants the macro clock pins early,
but on route-08 they come 12.7 ps after the port registers on average.

Checks and gaps
---------------

``make clock-check-bad`` still fails as it must. With 80 ps of source latency
added, the report reads 448.7 ps of insertion and the check stops on it.
Each run took four to five minutes on two threads.

The report is at SS only. The FF timing model of the same layout
(``make views``) gives 160.1 to 242.4 ps from the ``clk`` pin to the
registers at a sharp input edge, and no limit applies there. The ``pclk``
tree is reported and not held to a limit.
