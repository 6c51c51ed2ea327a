route-13: room around the centre macros, and the read-ahead counts out of the strips
=====================================================================================

With the data by column and 14 um channels (route-12), the violations moved
to the centre, around the link and state macros, and setup on the global
routes missed by 77 to 109 ps. The clock tree of clock-01 (x8 to x24
buffers, clusters of 20, both modes repaired, the pclk delay and the scan
enable tree) was merged before these trials. Four trials ran from there:

- r13a: the flow as merged (pin bands of 5 um, link pairs 50 um from the
  centre, read-ahead counts and levels in the column strips).
- r13b: r13a with pin bands of 10 um and the link pairs 60 um from the
  centre.
- r13c: r13a with only the read-ahead data levels in the strips.
- r13d: r13c at a placement density of 0.38 in place of 0.45.

Global routing reports how many tracks of the die are asked for beyond
115% of what detailed routing can fill. That figure told the trials apart
well before detailed routing ended, so r13c and r13d were stopped in
detailed routing, and r13a after two rounds.

============================== ========== ========== ========== ==========
Figure                         r13a       r13b       r13c       r13d
============================== ========== ========== ========== ==========
setup WNS, placed (ps)         -70.3      -97.9      -53.9      -74.2
setup WNS, global routes (ps)  -90.3      -134.5     -53.2      -125.9
insertion / skew, SS (ps)      353.6/70.6 380.3/64.2 385.6/85.1 390.0/98.4
tracks over 115%               16,570     8,539      17,806     29,746
detailed routing               stopped    950 left,  stopped    stopped
                                          all routed
============================== ========== ========== ========== ==========

r13b is the first layout on the frozen outline whose nets all routed. Its
950 violations split as follows (scripts/drc_places.py):

::

  violations 950
     576  elsewhere
     136  pin edge of u_link_memory.g_macro[1]
      83  channel mouths
      60  pin edge of u_link_memory.g_macro[3]
      42  pin edge of u_link_memory.g_macro[2]
     164  elsewhere, 20 um square at (260, 120) um
     110  elsewhere, 20 um square at (200, 120) um

The rest lies below the east link pair and below the state macros, mostly
M2 end-of-line and shorts between cells, and M6 shorts at the pin edge of
link macro 1. The router's own note asks for more room there, by a lower
density or more padding.

A lower density did the opposite (r13d). The logic spread, the wires grew
and the demand over 115% almost doubled. Padding between cells is tried
next (route-14).

Timing went the other way from routing. The worst paths of r13b on the
global routes were the aligner's plan loop through the read-ahead counts of
the outer columns (-134.5 ps), the loop from the read columns' request
counts to the link read address (-93.0 ps), the unpacker's loop from one
link read to the next (-89.9 ps) and the packer's stage-2 placement
(-86.2 ps). Taking the counts out of the strips (r13c) removed the first
and gave -53.2 ps, so the flow keeps only the data levels in the strips.
The other three are control loops around the centre macros, and moving
the link pairs apart lengthened them.

Not checked: no GDS and no sign-off run on any of these layouts.
