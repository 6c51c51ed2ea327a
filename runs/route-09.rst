route-09: the frozen outline and free rows at the small macros' pins
====================================================================

Two changes from route-08 at density 0.45. The die is the frozen outline,
423.48 by 211.74 um instead of 435.29 by 217.64 um, sized for 48% from the
areas of route-08. The rows in front of each link and state macro's pin edge
stop 5 um outside the halo (674 rows cut), in place of the soft blockage
that the placer had ignored.

============================ =============== =========================
Stage                        route-08        route-09
============================ =============== =========================
placed WNS (ps)              +11.9           +2.0
placed utilization           43.9%           46.3%
tree WNS (ps)                +8.0            -5.3
global routes WNS / TNS (ps) -131.9 / -3,605 -121.9 / -1,167
insertion / skew (ps)        390.7 / 102.4   364.0 / 77.8
gcell edges short at the end 3               21
detailed routing             401 left        1,345 left, unrouted nets
============================ =============== =========================

Detailed routing stopped after five rounds with 1,345 violations and left
nets unrouted, so the stage failed (``Design has unrouted nets``). The pin
edges of the small macros are no longer named. The router now points at the
mouth of column 3's channel at the top of the data macro row and at the back
of column 6's bank 0 macro:

::

  28 at ( 181.53 87.12 ) - ( 182.69 87.71 ): more nets than tracks
  21 at ( 321.30 28.86 ) - ( 322.48 29.79 ): more nets than tracks
  Cure: fewer wires over blocks (most over u_store.u_link_memory.g_macro\[0\].u_ram.u_macro):
  move or turn them so that buses go round, widen the channels, or thin out the
  supply straps that cross them.

Violations left by kind: 238 shorts on M6, 154 metal spacing on M4, 140
end-of-line keep-out on M6 and 130 on M2. M6 is the only horizontal layer
over the data macros (their obstructions cover M1 to M4), and the macro grid
stacks vias from its M5 straps, every 2.88 um, up to its M8 straps, every
5.6 um, right through it. The macro grid also started its first M5 strap
pair 0.4 um outside each macro, in the halo, which on the link macros is
where their pins are.

Fix
---

The macro grids now start their M5 straps 1 um inside each macro, and the
data macros get half the straps (M5 every 5.76 um, M8 every 11.2 um), which
takes half the via stacks out of M6 and M7 over them (route-10).
