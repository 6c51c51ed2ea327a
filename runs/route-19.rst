route-19: the first layout on the frozen outline with every net routed
======================================================================

route-19 is trial f2 of route-18 built again with the hook that calls the
router a second time where nets stay open (commit a0d965c). Its flow files
are those of commit f579914, and on four threads it repeated f2 exactly
through global routing (setup -99.2 ps and 9,632 tracks over 115% both
times).

The first call of detailed routing ended as in f2, with 949 violations and
open nets. The second call, from the routed state, closed every net and left
421 violations:

::

  violations 421
     256  elsewhere
     108  pin edge of u_link_memory.g_macro[1]
      21  pin edge of u_link_memory.g_macro[3]
      12  pin edge of u_link_memory.g_macro[0]
       9  pin edge of u_packer.u_tail
       7  pin edge of u_unpacker.u_head_loop
       6  channel mouths
     147  elsewhere, 20 um square at (260, 120) um

Most of what is left stands west of the east link pair and at link macro
1's pin edge (M6 shorts and end-of-line), where the head loop's logic meets
the link macros' pins. Two more calls on the routed database, run by hand
on a copy, each ended at the same 421 after four rounds, so repeating the
call gains nothing more. Those violations need room or another placement
at the link macros.

The final report refused to extract the layout ("297 faults of the layout;
no parasitics are kept"), so the flow marked final_report.failed and merged
the GDS from the final DEF. The sign-off command extracted the layout
itself (runs/signoff-02.rst).

============================== ===========
Figure                          route-19
============================== ===========
setup WNS, placed (ps)          -98.2
setup WNS, tree (ps)            -80.2
setup WNS, global routes (ps)   -99.2
hold WNS, global routes, FF     +6.5 ps
insertion / skew, global (ps)   377.4/95.5
violations after first call     949, nets open
violations after second call    421, every net routed
cells, area                     133,827, 18,090.1 um2
utilization                     48.72% (make layout-check)
hold buffers                    3.93% of cell area
SLVT share                      23.25% of cells
scan shift, four-state          pass (make scan-shift, make four-state)
============================== ===========

The stages took 3.5 minutes to place, 4 for the tree, 4 for global routing,
14 for detailed routing (both calls) and 1 for fill and GDS, on four
threads.
