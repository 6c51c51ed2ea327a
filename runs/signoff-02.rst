signoff-02: the whole sign-off run on route-19
==============================================

The layout is route-19 (runs/route-19.rst), the first on the frozen outline
whose nets all routed, built from the flow of commit f579914 on four
threads. Its detailed routing left 421 violations, and the flow's final
report refused to extract it, so the GDS was merged from the final DEF and
the sign-off command extracted the layout itself. The run was made at
``-j 6`` with ``--record`` from a clean clone of commit f579914, with
``signoff/pending`` still listing the failures of signoff-01.

Several rows of that list no longer fail, and the command fails a pending
row under which nothing fails ("remove the row"): IR drop on both rails,
the hold misses in func and shift, the output hold in shift, the load
capacitance, the clock slew and DRC. These checks now pass on their own
items, and the rows were removed after the run.

The run took 2 h 1 min at ``-j 6``. The routing check alone took 2 h, since
it went through three tile sizes. Its last line:

::

  SIGNOFF FAIL packet_buffer (not signed off): 20 passed; failed: ir, drc,
  slack, clocks, electrical; open: routing, lvs; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         N/A      the clone has no lock beside it to compare
design       pass     14 of 14
bench        pass     16 of 16
coverage     pass
mutants      pass
gatesim      pass     24 of 24
size         pass
equiv        pass     6 of 6, with scan_en at 0
rtl          pass
structure    pass     one listed latch, 24 listed unread inputs
crossings    pass     6 of 6
placement    pass
macros       pass     15 of 15
grid         pass     7 of 7
power        pass     218.7 mW
ir           fail*    worst 8.6 mV on VDD (link macro 2) and 8.6 mV on VSS
                      (link macro 1), 1.2% each, against 52.7 and 27 mV
drc          fail*    on 190 of 946 windows: no M6.W.2 and no judged marker
routing      open     483 markers in 29 of 33 rule items, most at link
                      macro 1's pin edge (x 259 to 279 um, y 119 to 136 um):
                      92 M6 shorts, 87 M2 and 57 M4 end-of-line
goals        pass     4 of 4, die 89,668 um2
lvs          open     133 shorts, from the routing violations
corners      pass
parasitics   pass
slack        fail*    setup -93.5 ps (func, SS) on 353 of 39,818 endpoints,
                      link macro 0 read data to its read address; hold
                      +0.9 ps (func, FF), +16.7 ps (shift, SS)
clocks       fail*    clock slew under 60 ps at TT on every clock pin
electrical   fail     7 slew pins at 0.388 ns (0.32 allowed) on one gate's
                      inputs; scan_out[12] to [15] reach their flops with no
                      buffer
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

The checks marked * passed all of their own items and failed only on pending
rows under which nothing failed any more ("remove the row"). Slack's own
failing item, setup, was on the list. The run's figures are in
runs/signoff.csv.

The power and IR-drop checks took their activity from the workload bench
run (``+test=workload``: five saturated phases over all queues and one
queue, 10,200 packets), simulated without cell delays, so glitch power is
left out. The macros' power is what their Liberty states.

Own checks on the same layout
-----------------------------

============================== ============ ==============================
Check                           Result       Figure
============================== ============ ==============================
make layout-check               pass         utilization 48.72%, hold
                                             buffers 3.93%, SLVT 23.25%,
                                             2,201 north pins
make clock-check                fail         insertion 359.5 ps (350),
                                             skew 67.8 ps (80), ports
                                             21.9 ps from their mean (47)
make scan-shift                 pass         16 of 16 chains shift, one
                                             lockup latch
make four-state                 pass         no unknown control output
make views                      pass         every view built and checked
============================== ============ ==============================

The DRC deck ran on a sample of windows, as the command draws them, so the
rest went unchecked. The routing violations that the router reports (421)
stand beside the 133 LVS shorts, and a clean DRC sample does not clear them.
