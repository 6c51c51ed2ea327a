route-18: the clock tree of clock-03, and the counts in or out of the strips
============================================================================

With the flat selects taken back (route-17), three trials ran from the flow
with padding, pin bands of 10 um, link pairs 60 um from the centre and the
clock tree of clock-03 (leaves of BUFx12f and up, clusters of 24):

- f1: the read-ahead counts in the column strips.
- f2: only the read-ahead data levels in the strips.
- f3: f1 with two sites of padding in global placement.

============================== ========== ========== ==========
Figure                         f1         f2         f3
============================== ========== ========== ==========
setup WNS, placed (ps)         -122.7     -98.2      -184.8
setup WNS, tree (ps)           -117.9     -80.2      -178.2
setup WNS, global routes (ps)  -152.9     -99.2      stopped
insertion / skew, tree (ps)    320.3/59.4 320.5/66.1 349.9/99.9
insertion / skew, global (ps)  392.5/95.7 377.4/95.5 -
hold buffers, global routes    4.23%      3.93%      -
SLVT share, global routes      24.75%     23.28%     -
tracks over 115%               12,896     9,632      -
============================== ========== ========== ==========

f2 was the best on every count, so the flow keeps the counts out of the
strips. f1 and f3 were stopped after global routing to give f2's detailed
routing the cores.

Detailed routing of f2 left 949 violations after three rounds, and nets
still open:

::

  violations 949
     614  elsewhere
     165  pin edge of u_link_memory.g_macro[1]
      45  pin edge of u_link_memory.g_macro[0]
      39  pin edge of u_link_memory.g_macro[3]
      37  channel mouths
     224  elsewhere, 20 um square at (260, 120) um
     133  elsewhere, 20 um square at (200, 120) um

The centre around the east link pair and under the state macros holds most
of them, as in every trial since route-12.

On the global routes the clock tree of clock-03 gave 377.4 ps of insertion
and 95.5 ps of skew on this placement, against 350.1 and 71.5 ps on the
placement of r15a where it was chosen. The latest registers are again the
deferred writes in the column channels, behind their slot clock gates. The
port registers sit within 29.9 ps of their mean (47 ps allowed), every clock
pin is under 60 ps of slew, and scan enable is at most 147.6 ps (320 ps
allowed). The pclk registers arrive 30 ps before the clk registers at SS.
