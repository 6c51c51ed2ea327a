clock-05: where the top level's clock time goes on the routed layout
====================================================================

Trial k1 of runs/clock-04.rst built the planned top level (an H-tree of
BUFx16f from ``clk`` to 8 by 4 taps, ``flow/clock_trunks.tcl``) on the
placement of the new head loop and took it to the final layout. Its
insertion at SS grew from 314.2 ps on the tree's estimate to 353.1 ps on the
global routes and 402.9 ps on the extracted layout, and its skew from 78.2 to
97.2 and 115.6 ps. We timed k1's databases again, level by level, and read
the trunk nets' wires back. Most of the growth after global routing comes
from a trunk rule that the router does not keep.

Every trial here starts from k1's placement, copied from its build, and runs
``make cts grt route gds`` with ``CLOCK_TRUNKS=1`` on four threads. The flow
repeats k1's tree and global routes exactly on it (314.2 / 78.2 ps and
353.1 / 97.2 ps).

Levels
------

Each figure is the late arrival at SS from one level's input to the next
level's input, so it holds the cell and the wire that it drives. The latest
pin is the latest clock pin of k1's final layout, a skid data register of
the port (``u_packer.u_port.skid_data[583]``) behind a copy of the skid gate,
in the tap region north of the centre (tap 57251). The earliest pin is the
earliest one of the final layout, an entry age register of store column 1
(``entry_age[2]``) that hangs directly from its tap tree (tap 57229). The
tree step is timed on the placement estimate, the global routes on their own
estimate and the final layout on its SPEF.

======================== ======= ======= ======= ======= ======= =======
Level (ps)               Latest                  Earliest
------------------------ ----------------------- -----------------------
\                        tree    global  final   tree    global  final
======================== ======= ======= ======= ======= ======= =======
clk port to root         12.8    12.9    12.9    12.8    12.9    12.9
root (101 um, M7)        33.5    34.3    39.1    33.5    34.3    39.2
centre (105 um, M6)      39.3    44.5    66.0    39.6    45.7    67.9
half (52 + 52 um)        38.5    49.0    64.5    37.0    42.6    49.9
tap                      30.1    35.4    40.9    31.3    34.4    35.5
tap tree, first level    39.2    44.7    51.7    27.7    30.5    29.0
tap tree, second level   35.9    42.8    43.3    26.5    28.0    26.2
tap tree, leaf           22.5    24.5    24.3    27.6    28.2    26.7
clock gate               26.6    35.7    32.2    \-      \-      \-
gate subtree leaf        25.7    29.5    28.1    \-      \-      \-
clock pin                304.0   353.4   402.9   235.9   256.6   287.2
======================== ======= ======= ======= ======= ======= =======

On the tree's own estimate the latest pin is another skid data register
(314.2 ps) behind tap 57261, whose two BUFx4 tap pads take 26.9 and 25.0 ps.
No gate pad or macro pad lies on either path. Over all 18,419 clock pins the
mean arrival moves from 290.1 ps on the tree to 310.9 ps on the global
routes and 351.4 ps on the final layout. Of the last 40.5 ps, 39.1 ps lie
above the taps, and the tap trees, gates and leaves below them add 1.5 ps.

The trunk wires
---------------

The H-tree's nets run where their guides put them. The root runs 101 um on
M7, each centre net 105 um on M6 and each half net about 52 um on M6 and
52 um on M7, with a few um on M2 to M5 at the pins. Their routed lengths
match the guides and the spread of their pins within 2%. Their widths do
not. Every routed segment of the 809 nets with the trunk rule is written as
a taper at the least width and spacing. The router warns that wires of
wide rules on M2 to M7 keep the least width, without the rule's spacing,
where the layer's table of widths lacks theirs, and it counts 21,152 um of
such wire on the nets with a non-default rule.

M6 and M7 allow a width of 0.032 um or one of 0.16 um and up, and M5 one
of 0.024 um or 0.12 um and up, so a doubled width is never legal there. The
global routes and their estimate price the rule all the same. On k1's
global routes the centre net ``trunk_node53295`` is estimated at 1108 ohm
and 26.1 fF, and at 1816 ohm without the rule. The final SPEF gives it
2378 ohm and 26.7 fF, of which 12.7 fF couple to neighbours at the least
spacing. Over the H-tree's 42 nets the extracted resistance is 1.1 to 2.2
times the estimate on the global routes (1.56 in the median), and the
capacitance 0.66 to 1.05 times. On the same global routes, taking the rule
off the root and centre nets moves the input of half node 57263 from 91.6
to 103.3 ps.

The horizontal runs cost more again. The core grid's via stacks from the M2
rails to the M9 straps leave an M6 pad at every rail under every strap, and
a horizontal M6 wire has to step between two tracks (105.872 and
106.000 um on the centre nets) at every strap, 2.7 um apart, through M7. Each
centre net carries 74 VIA67 cuts, against 4 on the vertical root net. That
adds about 1 kohm to the 1.35 kohm of a straight least-width M6 wire of the
same length, and the slew at the half nodes reaches 119 to 124 ps.

The measured stage of ``make clock-stage`` was routed at the least width as
well (7,391.6 um of the wire of its 60 nets written as taper). Its
40.7 ps for 150 um is a least-width wire alone on an empty layout, with one
load and no grid. It agreed with its estimate only because the halved
resistance made up for the neighbours' capacitance, which the estimate
counts and the lone wire lacks (14.2 fF extracted for 150 um, against
26 fF at the estimate's rate). In the tree the same stage drives four
BUFx16f inputs at the end of a wire that weaves between neighbours.

Skew
----

On k1's final layout the latest pin sits 182.4 ps after the clock port at its
tap and 220.5 ps below it, and the earliest 169.8 ps and 117.4 ps. The
trunk differs by 12.6 ps between the two, and the trees below the taps by
103 ps. Three things make that spread.

* Each tap tree is built with the flow's ``-max_skew 50``, and the builder
  keeps up to 48 ps inside one tap (45.6 ps in the tree of
  ``trunk_tap53256``, with 10.9 ps more expected from routing).
  On the final layout the pins of one tap spread by 22.8 ps in the median and
  62.3 ps at most. The 31 trees and the trunk share the 80 ps of the limit.
* The taps of the north band (57251 and 57253, under the port registers)
  have the deepest trees. Tap 57251 takes 220.5 ps to its latest pin through
  three builder levels, a gate copy and a leaf, with 52 and 43 ps on its
  first two levels.
* The tap pads are set on the placement estimate, before the trunk rule is
  given and before routing. From the tree to the final layout the taps'
  inputs then move by 43.7 to 69.4 ps, in groups by the half branch that
  they hang from. The two branches to the upper middle blocks grow the most
  (58 to 69 ps). Their nets are the longest (117 and 119 um between the
  pins, and ``trunk_node53291`` is routed over 147 um) and couple 15.4 and
  12.5 fF to their neighbours.

Fix
---

Trial a gives the trunk rule double spacing alone
(``create_ndr -name clock_trunk -spacing *2``), which the router keeps. The
estimates then price the least-width wire that is routed. Only 128 um of
rule wire is left as a taper, the centre nets' coupling falls from 12.7 to
2.9 fF and their cuts from 74 to 22 and 50. ``make clock-stage`` with the
same rule routes the measured stages as before (40.7 ps at 150 um) and now
estimates them at 52.5 ps on the placement and 48.7 ps on the global routes.

Trial b went further and gave the H-tree's own 104 nets (root, nodes, taps
and tap pads) the next legal width (0.12 um on M5, 0.16 um on M6 and M7,
0.072 um spacing), the other trunk nets double spacing alone. On the lone
chains of ``make clock-stage`` the router keeps that width, and a 150 um
BUFx16f stage takes 33.0 ps with 31 ps of slew, against 40.7 and 49 ps at
the least width. In the design it failed before detailed routing. A wide
net takes five M6 tracks, and the global router moved the trunks down. The
root went to M5 (104 um) and each centre net to M4 (97 and 101 um), below
its layer range, with 38 to 44 um left on M6. The global routes read
411.4 ps of insertion and 79.7 ps of skew, the centre stage alone 81.8 ps,
so trial b was stopped there and is not kept.

Trial c kept trial a's rule and gave the tap trees a skew bound of 25 ps in
place of the flow's 50 ps, with the gate subtrees left at 50 ps. The builder
then kept 19 to 29 ps inside a tap. On the final layout it
read 356.3 ps of insertion and 92.2 ps of skew, against 363.6 and 91.0 ps on
trial a, while setup fell from -58.1 to -71.5 ps (TNS -3653 to -9380 ps).
The tighter bound cost setup and bought no skew, so trial c is not kept
either.

The builder's own tree (``CLOCK_TRUNKS = 0``) gives the same rule to its
upper nets, 211 of them on this placement, where the router keeps no
doubled width either.
Trial d runs that flow with double spacing alone on k1's placement, on
which route-27 ran the old rule. Its final layout reads 354.3 ps of
insertion and 77.5 ps of skew against 378.9 and 77.6 ps, with setup at
-32.8 ps against -25.6 ps and hold at FF +7.0 ps. Only 61 um of rule wire
is left as a taper. Its global routes read 403.8 ps, 49.5 ps later than the
final layout, as on trial a.

Flow summaries at SS, from the same placement:

=================================== ========== ========== ========== ========== ========== ==========
Figure                              k1, tree   k1, global k1, final  a, tree    a, global  a, final
                                               routes                           routes
=================================== ========== ========== ========== ========== ========== ==========
clock insertion, SS (ps)            314.2      353.1      402.9      346.7      399.5      363.6
clock skew, SS (ps)                 78.2       97.2       115.6      78.1       108.2      91.0
earliest clock pin, SS (ps)         235.9      255.9      287.2      268.6      291.3      272.6
clock insertion / skew, FF (ps)     211.9/50.2 245.8/70.1 298.6/86.5 253.3/58.1 299.3/84.6 266.6/66.5
setup WNS, func SS (ps)             -68.7      -90.2      -55.3      -89.8      -93.9      -58.1
setup TNS, func SS (ps)             -1850      -6328      -6644      -2545      -5963      -3653
hold WNS, FF (ps)                   5.0        5.1        -1.1       3.7        2.7        -1.2
hold buffers                        4633       6551       9113       5720       9424       11634
hold buffer area                    2.18%      2.94%      3.63%      2.72%      4.25%      4.90%
SLVT cells                          22.06%     25.52%     25.08%     22.52%     25.13%     24.91%
=================================== ========== ========== ========== ========== ========== ==========

The rule wire written as a taper falls from 21,152 um on k1 to 128 um on
trial a, and detailed routing ends with no violations on both.

On trial a's final layout the latest pin is a skid control register behind
the same tap (57251) at 363.6 ps, and the earliest the same entry age
register at 272.6 ps. Its levels, with k1's final layout in brackets:

======================== ==================== ====================
Level (ps)               Latest               Earliest
======================== ==================== ====================
root                     38.0 (39.1)          38.0 (39.2)
centre                   54.2 (66.0)          55.4 (67.9)
half                     54.3 (64.5)          49.7 (49.9)
tap                      37.0 (40.9)          35.6 (35.5)
tap tree, three levels   110.6 (119.3)        81.0 (81.9)
clock gate               29.0 (32.2)          \-
gate subtree leaf        27.8 (28.1)          \-
======================== ==================== ====================

The mean clock pin comes 23.7 ps earlier than on k1 (327.7 against 351.4 ps),
20.7 ps of it above the taps. The estimates now run the other way. The
global routes read the tree 35.9 ps later than the final layout. The
repair before routing pads hold against that picture, which is the likely
reason, not shown, for the 2,521 hold buffers that trial a carries over k1.

What failed or went unchecked
-----------------------------

* The top level stays over its limits on trial a (363.6 ps of insertion
  against 350 ps, 91.0 ps of skew against 80 ps), and its setup (-58.1 ps)
  is still worse than that of the builder's tree on the same placement
  (-25.6 ps on route-27). The flow keeps ``CLOCK_TRUNKS = 0``.
* Trial d is compared with route-27's summary figures as quoted in
  runs/clock-04.rst. The old rule was not run again on the builder's tree,
  and trial d's 7.2 ps of lost setup may be the rule's or the run's.
* Trial a carries 11,634 hold buffers (4.90% of the cell area) against
  9,113 (3.63%) on k1, and hold at FF ends at -1.2 ps as on k1 (-1.1 ps).
  That the late reading of the global routes drives these buffers was not
  shown.
* The cost of the M6 steps at every M9 strap is read off the resistances
  only (about 13 ohm for each VIA67 cut). A grid that leaves a stretch of M6
  clear under the horizontal trunks was not tried, and its IR drop not
  checked.
* The tap pads are still set on the placement estimate. Setting them on the
  global routes was not tried.
* Sign-off, ``make clock-check``, the equivalence checks and the scan chains
  were not run on trials a to c. Routing ended with no violations and no
  antenna faults on trial a, by the router's own count.
* Every trial ran on k1's one placement with one seed. clock-04 found that
  the later repair steps move a figure by about 15 ps between runs of
  nearly the same netlist.
* The global-route figures of the level tables come from reading
  ``5_1_grt.odb`` again with its guides (353.4 ps and 98.1 ps of spread on
  k1, against 353.1 and 97.2 ps in the flow's summary).
