route-08: a routed layout at density 0.45, stopped by shorts at the link macros
===============================================================================

Global routing may now end with overflow (``-allow_congestion``) and leave
the rest to detailed routing. Two layouts went through. At 0.50 the last
overflow was small, but the detours cost the setup slack on the global
routes. At 0.45 the global routes nearly fit and detailed routing got down
to 401 violations.

=========================== ================ ================
After global routing (SS)   density 0.50     density 0.45
=========================== ================ ================
WNS / TNS (ps)              -293.8 / -20,187 -131.9 / -3,605
hold SS / FF (ps)           +21.8 / +2.5     +19.5 / -1.9
insertion / skew (ps)       378.3 / 77.7     390.7 / 102.4
hold buffers (area)         4.7%             4.8%
SLVT cells                  20.4%            17.9%
detailed routing            1,175 left       401 left
=========================== ================ ================

The worst paths at both densities run from the packer's stage registers and
placement controls through the rotator into a column's deferred write
entries or macro write data, across most of the die (for example
``u_packer.stage_data[835]`` to column 0). On the global routes the repair
first reached +10 ps at 0.45, but the global routes that are redone after the
clock balance and the hold buffers came out longer, and the stage summary
read -131.9 ps.

Detailed routing at 0.45 ended with 401 violations after nine rounds,
mostly metal spacing on M4 and shorts on M6 and M4, and the router named the
place:

::

  18 at ( 259.25 155.76 ) - ( 260.01 156.96 ): pins or wires hemmed in by
     obstructions or supply wires
  [WARNING DRT-9910] 401 violations are left after 9 rounds; this layout does not close.
  Cure: fewer wires over blocks (most over u_store.u_link_memory.g_macro\[1\].u_ram.u_macro)

That is the pin edge of the east pair's inner link macro, so the soft band
in front of it did not keep the cells away. Because the layout has shorts,
extraction in the final report refused it (RCX-0577, 245 faults) and the flow
wrote no parasitics and no GDS. A further detailed routing call on the
routed database brought the count to 170 and back up to 309, and
``finish_route`` left 303, so more routing does not mend it.

A third run at 0.45 with the repair's price of area per percent of period
raised to 20 gave -169.7 ps on the global routes (TNS -4,307), no better,
and the setting was dropped.

Fix
---

The rows in front of each link and state macro's pin edge now stop 5 um
outside the halo, so no cell can stand there, and the outline is the frozen
one (route-09).

The areas of this layout are those the frozen outline is sized from
(``scripts/check_layout.tcl`` on its routed DEF): 17,452.4 um2 of standard
cells, 473.6 um2 of taps and 23,799.6 um2 of macros, 45.4% of its core.
