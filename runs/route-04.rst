route-04: more time for detailed routing
========================================

The router of route-03 stopped after three rounds with 1,317 violations,
although it was allowed 64 iterations. We gave it a time limit of 25 minutes
to spend, on the same global routes. It stopped again after three rounds, in
two minutes, at the same 1,317 violations, so the limit went out again.

A second routing call on the result, outside the flow, took the count from
1,212 to 990 and then gave up, naming the same cells, pins and layers. Of
those 990 violations, 401 touch a supply net and 165 the pins of one link
macro (``u_store.u_link_memory.g_macro[1]``), and 749 lie around the
east pair of link macros (x 240 to 270 um, y 130 to 170 um). By type:

============================== ===== =====
Violation                      Layer Count
============================== ===== =====
metal spacing                  M4    199
end-of-line spacing            M4    186
short                          M6    102
end-of-line keep-out           M4    101
short                          M4    67
end-of-line keep-out           M6    52
corner spacing                 M4    51
============================== ===== =====

The violations sit at the macros' M4 pins and at the macro grid's straps and
via stacks over the centre macros, which the router cannot move. More router
time does not help there. The area needs room at the pins of the centre
macros (a wider gap between the two macros of each pair, or fewer straps over
them), or less logic packed beside them.
