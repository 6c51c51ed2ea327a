signoff-03: release 1.0, the whole sign-off run on route-21
===========================================================

Release 1.0 is commit ddf3a77. From a clean checkout of it (with an empty
build folder), ``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
FLOW_THREADS=4`` synthesized the RTL, built the layout of route-21 (pin bands
past the macro ends, runs/route-21.rst) to GDS in 23 minutes, ran the
sign-off command, the project's own checks and the hand-off views. Its
layout is exactly that of trial h1, as the flow is repeatable on four
threads. Detailed routing ended with no violation, and the flow's final
report extracted the layout.

The sign-off command took 1 h 48 min at ``-j 6``, the routing check most
of it, and the whole ``make signoff`` 2 h 27 min. Its last line:

::

  SIGNOFF FAIL packet_buffer (not signed off): 24 passed; failed: routing,
  lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

Routing, LVS and electrical failed only on pending rows under which nothing
failed any more ("remove the row"). Those rows were removed after the run.
Slack failed on its own items: setup at SS, which was on the list, and hold
at FF and TT, which was not.

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass     2 of 2
size         pass     96,698 of 195,000 planned cells
structure    pass     one listed latch, 24 listed unread inputs
design       pass     14 of 14
placement    pass     4 of 4
grid         pass     7 of 7
bench        pass     16 of 16, 805.5 Gb/s, 6 cycles
equiv        pass     6 of 6, with scan_en at 0
coverage     pass     99.1% of lines, 98.8% of branches
crossings    pass     6 of 6
rtl          pass     6 of 6
gatesim      pass     24 of 24
lvs          fail*    no short and no open (metal and vias traced to the
                      cells' pins, macros as their LEF pins)
macros       pass     15 of 15
electrical   fail*    no slew, load or port-buffer miss
parasitics   pass     3 of 3
slack        fail     setup -51.8 ps (func, SS) on 59 of 39,818 endpoints,
                      head state macro to link macro 0's read address
                      (pending); hold -14.4 ps (func and shift, FF) on 153
                      endpoints and -5.3 ps (TT) on 2, scan inputs of the
                      deferred-write registers
power        pass     217.9 mW
corners      pass     11 of 11
ir           pass     8.6 mV (1.2%) on each rail
drc          pass     no judged marker on 190 of 946 windows
mutants      pass     29 of 30, 20 of 20 in control logic
exceptions   pass     3 of 3
clocks       pass     13 of 13, clock slew at most 47.8 ps at TT
constrained  pass     19 of 19
sdc          pass     21 of 21
routing      fail*    6 of 6 own items pass, router violations 0
goals        pass     4 of 4, die 89,668 um2
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

The checks marked * passed all of their own items. The first hold misses
are paths into the scan inputs of the deferred-write registers, whose clock
comes late behind their slot clock gates, such as
``u_store.g_column[4].u_column.g_bank[1].u_bank.head`` to
``g_entry[0].data[87]/SI`` of bank 0 in the same column. The global routes
had read +5.1 ps at FF. runs/route-24.rst gives the repair on the routed
layout that later commits add.

The power and IR-drop checks took their activity from the workload bench
run (``+test=workload``), simulated without cell delays, so glitch power is
left out. The macros' power is what their Liberty states.

Own checks on the same layout
-----------------------------

============================== ============ ==============================
Check                           Result       Figure
============================== ============ ==============================
make layout-check               pass         utilization 48.42%, hold
                                             buffers 2.66%, SLVT 27.32%,
                                             2,201 north pins
make clock-check                fail         insertion 388.4 ps (350),
                                             skew 93.5 ps (80), ports
                                             19.8 ps from their mean (47)
make scan-shift                 pass         16 of 16 chains shift, one
                                             lockup latch
make four-state                 pass         no unknown control output
make views                      pass         every view built and checked
============================== ============ ==============================

The DRC deck ran on a sample of windows, as the command draws them, so the
rest went unchecked. The clock figures are in
runs/clock-insertion-route-21.rst.
