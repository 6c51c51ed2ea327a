signoff-07: the whole sign-off run on commit 60460cc (route-28's flow)
=====================================================================

From a clean clone of commit 60460cc (an empty build folder),
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL and built the layout to GDS. The flow rebuilt trial k6
of route-28 figure for figure: the global routes of k5 (setup -57.6 ps,
insertion 370.9 ps), then setup -8.3 ps (TNS -26.7 ps), hold +5.6 ps at FF,
insertion 341.3 ps and skew 62.0 ps on the flow's extraction. So a clean
run repeats a layout that was built in pieces from the same scripts.

The sign-off command then ran, with route trials and a synthesis beside it
on the same machine. Its constraints audit, which the sdc, exceptions,
clocks and constrained checks share, had not finished after 60 minutes
(the default time-out times the default patience), so those four checks
ended in ERROR at 1 h 57 min into the command, which fails the run. The
run was stopped some 30 minutes later, during the routing check and before the routing, goals and record checks, the own checks and
the views; it gives no verdict line and wrote no figures to
runs/signoff.csv.

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass     2 of 2
size         pass     2 of 2
design       pass     14 of 14
structure    pass     7 of 7
bench        pass     16 of 16
placement    pass     4 of 4
grid         pass     7 of 7
crossings    pass     6 of 6
coverage     pass     3 of 3
equiv        pass     6 of 6
rtl          pass     6 of 6
power        pass     4 of 4
lvs          pass     7 of 7
gatesim      pass     24 of 24
macros       pass     15 of 15
electrical   pass     13 of 13
parasitics   pass     3 of 3
slack        open     setup -2.8 ps (func, SS) on 2 of 39,818 endpoints,
                      TNS -3.0 ps: ``port_control[40]`` to ``control[111]``
                      (-2.8 ps) and ``stage_data[917]`` to column 7's data
                      macro (-0.2 ps) (pending); hold +16.6 ps at SS,
                      +13.2 ps at TT, +4.0 ps at FF, in both modes
corners      pass     11 of 11
ir           pass     2 of 2
mutants      pass     2 of 2
drc          pass     3 of 3 (190 of 946 windows)
sdc          error    the constraints audit timed out after 60 minutes
exceptions   error    the same audit
clocks       error    the same audit
constrained  error    the same audit
routing,     not run  the run was stopped
goals,
record
============ ======== =======================================================

The slack figures equal those of sign-off's slack check on k6 (route-28).

The audit had written 52,777 rows when it was stopped: every port before
the layout's changes and 1,703 of the 2,291 ports after them, so it needed
perhaps a third more time. signoff-06 had passed the same four checks.
Commit 822bee3 gives every sign-off tool six times its time-out
(``patience = 6`` in ``signoff/packet_buffer.toml``), which is the
configuration's own setting for a large design.

What failed or went unchecked
-----------------------------

- Four checks did not run to their end, and the routing, goals and record
  checks, the own checks and the views were not run on this layout.
  ``make clock-check`` on sign-off's parasitics of the same layout (k6)
  passed every limit in route-28 (insertion 343.4 ps, skew 60.2 ps).
- The audit's time was not measured on a quiet machine.
