signoff-05: the whole sign-off run on commit 7d1854b (later macro clocks)
==========================================================================

From a clean clone of commit 7d1854b (an empty build folder),
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS, ran the sign-off command,
the project's own checks and the hand-off views. The flow is that of
signoff-04 with the later clocks at the macro clock pins in the second
round of the routed repair (``flow/macro_clocks.tcl``, runs/route-26.rst).
Its layout is exactly that of trial i10. The flow's figures were the same
(27 delay buffers, setup -30.2 ps and hold +4.8 ps after the second
round), and so were the sign-off command's worst path and slack. Detailed
routing ended with no violation after each round of the repair.

The sign-off command took 2 h 0 min at ``-j 6`` and the whole
``make signoff`` 2 h 44 min. The routing check took most of the time, longer
than in signoff-04, while other runs shared the machine. ``make signoff``
exits 1 on the failed clock check.
Its last line:

::

  SIGNOFF OPEN packet_buffer (not signed off): 27 passed; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but slack passed all of its items. Slack is open on one item,
setup at SS, which stands in ``signoff/pending``.

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass     2 of 2
size         pass     96,698 of 195,000 planned cells
structure    pass     7 of 7
design       pass     14 of 14
placement    pass     4 of 4
grid         pass     7 of 7
bench        pass     16 of 16, 805.5 Gb/s, 6 cycles
equiv        pass     6 of 6, with scan_en at 0
coverage     pass     3 of 3
crossings    pass     6 of 6
rtl          pass     6 of 6
gatesim      pass     24 of 24
lvs          pass     7 of 7, no short and no open (metal and vias traced
                      to the cells' pins, macros as their LEF pins)
macros       pass     15 of 15
electrical   pass     13 of 13, no slew, load or port-buffer miss
parasitics   pass     3 of 3
slack        open     setup -27.4 ps (func, SS) on 48 of 39,818 endpoints,
                      link macro 2's read data to link macro 0's read
                      address (pending, design review G2); every other item
                      passes: hold +22.5 ps at SS, +14.0 ps at TT, +2.2 ps
                      at FF, in both modes; setup at TT +116.0 ps
power        pass     218.2 mW
corners      pass     11 of 11
ir           pass     9.86 mV (1.41%) on VDD, 8.66 mV (1.24%) on VSS
drc          pass     no judged marker on the windows that the deck ran
mutants      pass     2 of 2
exceptions   pass     3 of 3
clocks       pass     13 of 13, clock slew at most 47.8 ps at TT, port
                      registers 22.9 ps from their mean at SS
constrained  pass     19 of 19
sdc          pass     21 of 21
routing      pass     6 of 6, router violations 0
goals        pass     4 of 4, die 89,668 um2
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

Against signoff-04, setup went from -42.5 to -27.4 ps and its endpoints
from 59 to 48 (TNS -896 to -516 ps), and hold stayed at +2.2 ps at FF.
The worst drop on each rail now sits at one of the new macro clock delay
buffers (VDD 9.86 mV, at x = 193.8 um, y = 155.3 um, against 8.56 mV at
link macro 2 before), still within the 2% limit.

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
make layout-check               pass         utilization 48.59%, hold
                                             buffers 3.44%, SLVT 26.75%,
                                             2,201 north pins
make clock-check                fail         insertion 388.4 ps (350);
                                             skew 78.8 ps (80) and ports
                                             19.6 ps from their mean (47)
                                             pass
make scan-shift                 pass         16 of 16 chains traced and
                                             shifted, one lockup latch
make four-state                 pass         no unknown control output
make views                      pass         every view built and checked
============================== ============ ==============================

The clock check's report, with the SS parasitics of this run:

::

  # latest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    322.6    335.9    355.5       19.6
  macro        22    309.6    332.7    356.6       23.9
  other     16204    314.3    341.2    388.4       47.2

  insertion 388.4 (limit 350)
  skew 78.8 (limit 80)
  port registers from their mean 19.6 (limit 47)

The macros no longer set the low end of the skew (309.6 ps, against 314.3
ps for the earliest other flop), so it passes, by 1.2 ps. One data macro's
clock pin reached 356.6 ps on this extraction, over the 350 ps that the
script keeps to on the flow's own. Insertion still misses, at the same
registers as in signoff-04. The timing models of the views give insertion
267.4 to 351.8 ps at SS and 181.7 to 260.9 ps at FF, and worst hold at FF
+1.2 ps on the model's own constraints.
