route-27: the new head loop laid out, detailed routing that stopped early, and skew on the worst paths
========================================================================================================

The RTL of head-loop-01 was laid out with the flow of commit c152559 (the
loop margin of 35 ps in the repair after placement, the builder's clock
tree) on four threads. This is run a. Trials b to e change one thing each,
and trials k1 and k2 of clock-04 ran the planned clock top level on the
same netlist.

Detailed routing
----------------

Run a first stopped with nets open. The router's first call ended with
1,043 violations after two rounds and its second with 93 after four, each
reporting that it had not closed the route, and the hook then gave up:

::

  [WARNING FLW-0990] detailed routing left nets open; the layout goes on to GDS for sign-off to judge

The second call that ``flow/detail_route_done.tcl`` made then was its last,
so the repair on the routed layout never ran and the final report refused
the 84 shorts. Once the repair did run, its own last call also stopped with
56 violations, most of them M6 shorts and end-of-line faults over the west
edge of link macro 1 (x = 263 to 266 um), where its pins are. One more call
of the router on that database cleared all 56. The hook now calls the
router again, before and after the repair, for as long as each call leaves
fewer violations (up to three calls):

::

  [INFO FLW-0992] detailed routing, further call 1: 93 violations, 1043 before
  [INFO FLW-0992] detailed routing, further call 2: 58 violations, 93 before
  [INFO FLW-0992] detailed routing, further call 3: 0 violations, 58 before

and the repaired layout then routed with no violation.

Trials
------

=========================== ============ ============ ============ ============
Final layout, flow's        a            b            c            d
extraction, SS              (loop margin (no loop     (a, and 20   (a, and
                            35 ps)       margin)      ps on every  later
                                                      path at      register
                                                      placement)   clocks)
=========================== ============ ============ ============ ============
setup at placement (ps)     -45.7        -53.2        -38.8        -45.7
setup, global routes (ps)   -89.9        -88.4        -74.5        -89.9
setup, final (ps)           -25.6        -43.9        -40.1        -24.2
head loop, final (ps)       -11.0        -27.0        not read     -10.0
hold at FF (ps)             +5.1         +5.1         +4.4         +5.2
clock insertion (ps)        378.9        366.0        342.7        378.9
clock skew (ps)             77.6         65.1         70.6         77.7
SLVT cells                  24.33%       24.37%       25.44%       24.33%
cells                       134,693      137,079      134,827      134,700
=========================== ============ ============ ============ ============

Trial d reran only the route stage of a. k1 (the planned top level) ended
at -55.3 ps, with 402.9 ps of insertion and 115.6 ps of skew, and k2 (k1
with the 20 ps of trial c) at -64.0 ps, 383.2 and 87.9 ps
(runs/clock-04.rst).

The loop margin is worth 18 ps at the end (a against b), on the loop and on
the design as a whole. A margin on every path (c) gave more room at
placement and on the global routes, but 15 ps less at the end, and with the
top level (k2 against k1) 9 ps less. It is not in the flow. The builder's
tree comes out different with each placement: 342.7 to 378.9 ps of
insertion and 65.1 to 77.7 ps of skew over a to d.

Worst paths
-----------

On a, the loop's worst path is -11.0 ps and the worst paths of the design
belong to the packer's placement and the aligner. All of them lose 50 to
66 ps to the clock, because they are launched from registers deep in the
tree and captured by early ones (launch and capture clock in ps, late and
early derates):

::

  -25.6  port_control[48]  321.3 -> packet_pending     301.7
  -23.8  packet_length[9]  354.5 -> control[103]        296.8
  -22.9  take_count[0]     343.7 -> take_count[4]       281.2
  -20.4  take_count[0]     343.7 -> read_valid (col 1)  276.9

``flow/register_clocks.tcl`` gives such capture registers later clocks in
the second repair round, in the way that ``flow/macro_clocks.tcl`` does for
the macros. On d it found 105 failing registers and delayed 7 of them by
one buffer (17 ps). The others were held back by the insertion limit (their
late arrivals are already 323 to 334 ps, against 342 ps allowed) or by the
paths they launch themselves (``take_count`` feeds ``take_count``). The
round ended at -23.7 ps against -25.1 ps on a.

What failed or went unchecked
-----------------------------

- None of these layouts was signed off. Their figures are the flow's own
  extraction, which on i10 read 3.1 ps below sign-off's slack check
  (-30.5 against -27.4 ps).
- Each trial is one run on one seed. b and c differ from a in their
  placement, so part of each difference is the placement's spread.
- The head loop's figure for c was not read before its database was
  overwritten by a later trial.
