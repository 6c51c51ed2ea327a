signoff-04: the whole sign-off run on commit 0a5efca (trial h9's flow)
=======================================================================

From a clean clone of commit 0a5efca (an empty build folder),
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS, ran the sign-off command,
the project's own checks and the hand-off views. The flow is that of
release 1.0 with the repair on the routed layout (runs/route-24.rst), and
its layout is exactly that of trial h9: the flow's final report gave the
same figures (setup -44.9 ps, hold +5.4 ps at FF, 8,198 hold buffers), and
the sign-off command the same worst path and slack. Detailed routing ended
with no violation after each round of the repair.

The whole ``make signoff`` took 2 h 16 min, the sign-off command 1 h 37 min
of it (the routing check the longest). Its last line:

::

  SIGNOFF OPEN packet_buffer (not signed off): 27 passed; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack passed all of its items. Slack is open, not failed:
its only failing item is setup at SS, which stands in ``signoff/pending``.
No pending row was stale.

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
lvs          pass     7 of 7, no short and no open (metal and vias traced
                      to the cells' pins, macros as their LEF pins)
macros       pass     15 of 15
electrical   pass     13 of 13, no slew, load or port-buffer miss
parasitics   pass     3 of 3
slack        open     setup -42.5 ps (func, SS) on 59 of 39,818 endpoints,
                      head state macro's read data to link macro 2's read
                      enable (pending, design review G2); every other item
                      passes: hold +22.5 ps at SS, +14.0 ps at TT, +2.2 ps
                      at FF; setup at TT +99.4 ps
power        pass     217.9 mW
corners      pass     11 of 11
ir           pass     8.56 mV (1.22%) on VDD, 8.62 mV (1.23%) on VSS
drc          pass     no judged marker on 190 of 946 windows
mutants      pass     29 of 30, 20 of 20 in control logic
exceptions   pass     3 of 3
clocks       pass     13 of 13, clock slew at most 47.8 ps at TT, port
                      registers 23.0 ps from their mean at SS
constrained  pass     19 of 19
sdc          pass     21 of 21
routing      pass     6 of 6, router violations 0
goals        pass     4 of 4, die 89,668 um2
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

The worst hold path at FF runs from a deferred-write register's data bit
to the scan input of ``entry_age[3]`` in the same bank (+2.2 ps). Against
release 1.0 (signoff-03), hold at FF went from -14.4 to +2.2 ps and at TT
from -5.3 to +14.0 ps, and setup from -51.8 to -42.5 ps, all by the repair
on the routed layout.

The power and IR-drop checks took their activity from the workload bench
run (``+test=workload``), simulated without cell delays, so glitch power is
left out. The macros' power is what their Liberty states. The DRC deck ran
on a sample of windows, as the command draws them, so the rest went
unchecked.

Own checks on the same layout
-----------------------------

============================== ============ ==============================
Check                           Result       Figure
============================== ============ ==============================
make layout-check               pass         utilization 48.56%, hold
                                             buffers 3.33%, SLVT 26.80%,
                                             2,201 north pins
make clock-check                fail         insertion 388.4 ps (350),
                                             skew 93.5 ps (80), ports
                                             19.6 ps from their mean (47)
make scan-shift                 pass         16 of 16 chains traced and
                                             shifted, one lockup latch
make four-state                 pass         no unknown control output
make views                      pass         every view built and checked
============================== ============ ==============================

The clock tree is that of release 1.0, so the clock check gives the same
figures as runs/clock-insertion-route-21.rst: the macros' clock pins from
294.9 ps, the latest register at 388.4 ps (late arrival at SS, derated).
The timing models of the views give insertion 253.3 to 351.8 ps at SS and
174.9 to 260.8 ps at FF, and worst hold at FF +1.2 ps on the model's own
constraints.
