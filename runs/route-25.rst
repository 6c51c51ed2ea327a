route-25: copies of the large clock gates (taken back)
======================================================

In release 1.0, 2,472 of the 3,631 clock pins over 350 ps were the
deferred-write registers, about 130 behind each slot clock gate. The tree
builder gives each gate a subtree of its own, one or two buffer levels
deep, below a gate that stands at a leaf of the top tree.

Two trials copied every gate with more registers than a bound, before the
tree was built: each copy has the gate's clock, enable and test enable, and
drives a group of neighbouring registers, split along the longer side of
their spread. The script was kept in the trials only.

- h6: bound of 32 registers, 354 copies. Built through the routed-layout
  repair of route-24 and the final report.
- h7: bound of 16 registers, 749 copies. Stopped after the tree.

================================ ============ ============ ============
Figure                           h5           h6           h7
================================ ============ ============ ============
insertion / skew, tree (ps)      330.9/77.8   328.6/104.4  366.3/132.2
insertion / skew, global (ps)    379.1/94.3   360.0/100.1  -
setup WNS, tree (ps)             -74.6        -77.5        -87.5
setup WNS, global routes (ps)    -58.6        -78.4        -
tracks over 115%                 4,381        3,968        -
setup WNS, final (ps)            -45.0        -60.5        -
hold WNS at FF, final (ps)       +5.4         +7.7         -
insertion / skew, final (ps)     382.4/90.4   362.9/92.6   -
================================ ============ ============ ============

The final figures are the project's clock check on the flow's own
extraction (h5's are those of the release layout before the repair, whose
clock tree is the same). With copies of 32 registers the whole tree moved
about 35 ps earlier (mean of the other flops 293.9 against 328.8 ps on the
global routes), but the latest registers stayed behind their gate copies,
which drive 28 registers directly with 60 ps of slew, so insertion fell by
20 ps only and skew did not improve. Setup lost 15 ps with the changed
tree. With copies of 16 registers the tree builder's skew rose to 132 ps.
Neither is kept. Insertion and skew stay open.
