route-17: flat rotator and aligner selects, taken back
======================================================

Design review G3 counted about 114% of the tracks at the cut between
columns 3 and 4 for the rotators as built (three levels of 2:1 muxes per
packer part, and the aligner's indexed reads, which synthesis builds the
same way), against about 68% for flat selects that broadcast each input
chunk once. The rotators and the aligner's rotation were rebuilt as flat
selects (commits d69c64f and 3e53a9d, proved equivalent to the frozen RTL in
runs/rotator-equivalence.rst, 101,139 cells against 97,168, 1.3% more area)
and laid out with the flow of route-14 (padding, pin bands of 10 um, link
pairs 60 um from the centre):

- r17a: only the read-ahead data levels in the column strips.
- r17b: the read-ahead counts in the strips too.

============================== ========== ========== ==========
Figure                         r14c       r17a       r17b
============================== ========== ========== ==========
rotators                       3 levels   flat       flat
setup WNS, placed (ps)         -74.6      -127.4     -212.9
setup WNS, tree (ps)           -37.2      -119.4     -134.8
setup WNS, global routes (ps)  -87.8      -262.1     -
insertion / skew, global (ps)  401.3/89.4 392.9/81.6 -
tracks over 115%               11,013     48,364     -
============================== ========== ========== ==========

(r14c had the higher repair price of route-14, r17a and r17b the default.)

The flat selects made both routing and timing worse. Each output column of
a flat select takes all eight input chunks, and the placer did not keep the
selects of the two packer parts and of the aligner's two rows at their own
columns, so the inputs were broadcast more than once across the width.
Three levels of 2:1 muxes let the placer keep each level's wires short. The
worst paths at placement were the packer's stage-2 placement, whose rotate
selects now fan out to every column (-212.9 ps), and the aligner's take
counts (-151.9 ps).

Both trials were stopped after global routing. The RTL change was taken
back, so the RTL of 7bb0565 stands, and G3 stays open. The count of the
plan holds only for a placement that keeps each select at its column.
