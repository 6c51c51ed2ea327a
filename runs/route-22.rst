route-22: link macros stacked with their pins facing the centre (taken back)
============================================================================

The head loop (design review G2) reads and addresses all four link macros in
one cycle, and each pair of route-21 turns one macro's pins away from the
centre. Link macro 0's pins face west at x = 143.2 um, so on route-21 the
loop from the head state macro to its read address was still the worst path
at global routing (-58.6 ps).

Trial h2 is h1 of route-21 with the link macros in two stacks in place of
the pairs. Macros 0 and 2 stand one above the other west of the centre,
mirrored so that their pins face east, and macros 1 and 3 likewise east of
the centre with their pins facing west. Each stack keeps the x of the pair
macro that faced the centre before, and is 67.2 um tall about the middle of
the band between the data row and the port band.

============================== ========== ==========
Figure                         h1         h2
============================== ========== ==========
setup WNS, placed (ps)         -68.3      -91.9
setup WNS, tree (ps)           -74.6      -69.1
setup WNS, global routes (ps)  -58.6      -388.8
insertion, global routes (ps)  379.1      387.1
tracks over 115%               4,381      86,420
gcell edges short of tracks    0          8,302
============================== ========== ==========

Global routing asked for up to 202% of the tracks near (269.0, 115.1) um,
under the east stack. Each stack with its pin band and the band's reach is
a wall about 87 um tall across the centre's east-west traffic on M2 and M4,
which the pairs (33.6 um tall) let pass above and below. The trial was
stopped after global routing and the pairs stay. The loop stays open as G2.
