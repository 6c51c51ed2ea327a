place-01: first placement of the full RTL
=========================================

The first netlist of the complete RTL (65,716 cells, 13,053 registers,
32,632 um2 with the macros) went through floorplan, scan, placement and the
placement timing repair. The flow and all its checks passed, but setup missed
by 413 ps at SS with ideal clocks, and repair gave up early because it judged
the target out of reach (RSZ-9960).

The misses sat in a few units, none of them in the floorplan:

========================== ============== ===============
Unit                       Worst slack ps Failing ends
========================== ============== ===============
u_packer.u_placement       -412.9         128
u_unpacker.u_aligner       -211.8         129
u_unpacker.u_dequeue_port  -174.6         117
u_store.u_queue_manager    -173.5         145
u_unpacker.g_column        -171.1         64
u_store.u_allocator        -131.2         42
u_unpacker.u_free_queue    -63.2          12
========================== ============== ===============

The worst path runs from ``u_packer.u_port.skid_valid`` through 50 cells to
``u_packer.u_placement.control[77]``. Synthesis already estimated it 488 ps
late (FLOW-042). These paths went back to the RTL, whose next version
(place-02) met timing at placement with the same flow.

Placement checks, scan (16 chains of 815 and 816 flops, one lockup latch) and
the layout picture were not in question here. Cell area was not recorded for
this run.
