route-21: pin bands past the ends of the link and state macros
==============================================================

On route-20 (trial g1) 138 of the 415 detailed-routing violations stood in
a box 10 um wide and 16 um tall at link macro 1's south-west corner, from
(262, 116) to (272, 136) um. Link macro 1's pins cover its west edge on M4,
and the pin band kept cells off that edge only over the macro's own height,
so cells stood right under the macro at its pin corner. There the pin
escapes turning south met the traffic of the centre:

::

  ('Short', 'M6'), 34      ('Lef58EolKeepOut', 'M2'), 32
  ('Short', 'M2'), 17      ('Lef58SpacingEndOfLine', 'M2'), 17
  ('Lef58EolKeepOut', 'M4'), 11   every one between two signal nets

The rows of the link and state macros' pin bands are now also cut for 10 um
past both ends of the pin edge, over the band and the macro's width
(PIN_BAND_REACH in flow/config.mk). That took the cut rows from 674 to
1,130. Trial h1 is g1 of route-20 with this change alone, on four threads.

============================== ========== ==========
Figure                         g1         h1
============================== ========== ==========
setup WNS, placed (ps)         -96.8      -68.3
setup WNS, tree (ps)           -116.4     -74.6
setup WNS, global routes (ps)  -94.5      -58.6
setup TNS, global routes (ps)  -12,691    -4,179
insertion / skew, tree (ps)    311.0/68.0 330.9/77.8
insertion / skew, global (ps)  354.6/81.6 379.1/94.3
tracks over 115%               5,104      4,381
hold buffers, global routes    4.30%      2.66%
SLVT share, global routes      25.09%     27.35%
cell area, global routes (um2) 17,976     17,813
detailed routing violations    415        0
============================== ========== ==========

The first call of the router left nets open, and the second call, from the
routed state, ended with no violation (3.5 minutes each). Setup improved as
well. The cause was not traced. It is not a move of the head loop, whose
registers stand at x = 346 to 380 um (middle half) against 340 to 373 um in
g1, 65 um and more east of the east link pair. The worst path at global
routing is now the head state macro to link macro 0's read address
(-58.6 ps), the loop of design review G2.

Two figures went the wrong way. Insertion on the global routes is 379.1 ps
(the tree's mean rose by 14 ps with the new placement), and the SLVT share
is 27.35% against the limit of 28%. Sign-off has not run on h1 itself. The
clean checkout of commit ddf3a77, which has this flow, is release 1.0's
sign-off build.

Before h1, the release build had started from commit 7076c38 (route-20's
flow). Its detailed routing ended with the same 415 violations, -94.5 ps of
setup and 354.6 ps of insertion at global routing as g1, so a clean
checkout repeats a trial exactly on four threads. That run was stopped once
h1 had routed clean.
