route-11: wider data channels (not kept)
========================================

route-10 ran out of tracks at the mouth of column 3's channel, where the bank
logic's buses leave the 10 um gap between the column's two macros. Here each
channel was 11.8 um wide and everything else was route-10.

============================ =============== ===============
Stage                        route-10        route-11
============================ =============== ===============
placed WNS (ps)              +9.5            -5.1
tree WNS (ps)                +9.7            -10.5
global routes WNS / TNS (ps) +2.8 / 0        -24.8 / -188.5
insertion / skew (ps)        392.4 / 76.1    384.1 / 72.7
gcell edges short at the end 1               2
tightest gcells              123%            121%
detailed routing             1,387 left      1,709 left
============================ =============== ===============

The channel mouths were no longer named, but the crowding moved up to the
region above the centre of the data macro row, and the narrower logic area
between the pairs cost slack at every stage:

::

  23 at ( 207.97 109.49 ) - ( 208.72 110.29 ): more nets than tracks
  22 at ( 251.25 107.53 ) - ( 251.98 108.01 ): more nets than tracks
  21 at ( 153.30 141.31 ) - ( 153.46 142.51 ): pins or wires hemmed in by
     obstructions or supply wires
  [WARNING DRT-9910] 1709 violations are left after 4 rounds

Routing ended without unrouted nets this time, but the final report's
extraction refused the shorts (RCX-0577, 707 faults), so there is no GDS.
The channels stay at 10 um.
