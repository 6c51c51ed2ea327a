signoff-06: the whole sign-off run on commit 0b45ddb (new head loop)
====================================================================

From a clean clone of commit 0b45ddb (an empty build folder),
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS, ran the sign-off command,
the project's own checks and the hand-off views. It is the first whole run
on the head loop of head-loop-01, with the loop margin in the repair after
placement, further calls of the router, and later clocks at the registers
that still miss setup in the second repair round. Its layout is exactly
that of route-27 run d: the flow gave the same figures (setup -23.7 ps and
hold +5.2 ps after the second round, 7 register clock buffers).

The whole ``make signoff`` took 1 h 44 min. The clone stood outside the
project's usual parent folder, so the sign-off command found no lock to
compare (``N/A lock``), where signoff-05 passed it. Its last line:

::

  SIGNOFF OPEN packet_buffer (not signed off): 26 passed; open: slack;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
size         pass     98,610 of 195,000 planned cells (99,085 synthesized)
structure    pass     7 of 7
placement    pass     4 of 4
design       pass     14 of 14
grid         pass     7 of 7
crossings    pass     6 of 6
bench        pass     16 of 16, 805.5 Gb/s, 6 cycles
rtl          pass     6 of 6, the final netlist against the new RTL
equiv        pass     6 of 6, with scan_en at 0
coverage     pass     3 of 3, 99.2% of lines, 98.8% of branches
lvs          pass     7 of 7
macros       pass     15 of 15
gatesim      pass     24 of 24
electrical   pass     13 of 13, worst slew 0.298 ns at SS (0.32)
parasitics   pass     3 of 3
slack        open     setup -21.8 ps (func, SS) on 76 of 39,818 endpoints,
                      ``take_count[0]`` to ``take_count[4]`` of the aligner
                      (pending); hold +19.8 ps at SS, +11.4 ps at TT,
                      +3.9 ps at FF, in both modes; setup at TT +136.4 ps
corners      pass     11 of 11
power        pass     217.2 mW
ir           pass     8.56 mV (1.22%) on VDD, 10.1 mV (1.44%) on VSS
mutants      pass     2 of 2, 29 of 30 and 20 of 20
drc          pass     no judged marker on the windows that the deck ran
exceptions   pass     3 of 3
clocks       pass     13 of 13, clock slew at most 41.2 ps at TT, port
                      registers 22.8 ps from their mean at SS
constrained  pass     19 of 19
sdc          pass     21 of 21
routing      pass     6 of 6, router violations 0
goals        pass     4 of 4
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

Against signoff-05, the head loop no longer leads: the worst path is the
aligner's ``take_count`` (-21.8 ps), on which the clock alone costs about
60 ps (route-27), and 76 endpoints miss against 48. Hold at FF is +3.9 ps
against +2.2 ps.

Own checks on the same layout
-----------------------------

============================== ============ ==============================
Check                           Result       Figure
============================== ============ ==============================
make layout-check               pass         utilization 48.53%, hold
                                             buffers 3.71%, SLVT 24.30%,
                                             2,201 north pins
make clock-check                fail         insertion 383.3 ps (350);
                                             skew 78.6 ps (80) and ports
                                             21.4 ps from their mean (47)
                                             pass
make scan-shift                 pass         16 of 16 chains traced and
                                             shifted
make four-state                 pass         no unknown control output
make views                      pass         every view built and checked
============================== ============ ==============================

::

  # latest arrival at each clock pin with derates, ps
  group     count      min     mean      max  from_mean
  port       2193    317.1    338.5    358.4       21.4
  macro        22    304.7    328.8    354.9       26.1
  other     16204    315.1    343.1    383.3       40.2

The timing model at FF gives a worst hold of +2.9 ps on its own
constraints. ``make signoff`` exits 1 on the failed clock check.

What failed or went unchecked
-----------------------------

- Setup at SS and clock insertion fail, as listed. The flow of later
  commits (route-28) moves both, and it has not had a whole run yet.
- The lock check did not run in the clone, because it had no lock beside
  it. ``signoff run --only lock`` in the working tree of the same commit's
  successors passes (2 of 2), and no file under ``signoff/`` but the
  pending list has changed since signoff-05.
- The DRC deck ran on a sample of windows, as the command draws them, and
  the power and IR checks take their activity from the workload bench run
  without cell delays.
