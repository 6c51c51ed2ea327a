place-11: the RTL with close records and the deferred-write deadline
====================================================================

This placement is the one that CI makes from commit 306772d (the RTL of
2793fc5): the close records and deeper read buffers of the egress side, the
refill across halves in the allocator and the two-cycle deadline of deferred
data writes. Synthesis gave 90,700 cells with 16,026 registers at
READ_AHEAD_CELLS 3. The flow and its settings are those of place-10.

The worst path is now the head loop of the unpacker, from one link memory's
read data through the end search and the next head cell to another link
memory's read address, as planned for that loop:

.. code-block:: text

   u_store.u_link_memory.g_macro[1].u_ram.u_macro/rdata_out[32]   239.8 ps (macro, derated)
   ... 18 cells ...
   u_store.u_link_memory.g_macro[0].u_ram.u_macro/raddr_in        slack +21.8 ps

======== ======== ========= ======== ========= ============ ==========
Run      Cells    Registers WNS ps   Hold ps   Utilization  Cell um2
======== ======== ========= ======== ========= ============ ==========
place-10 85,609   15,918    24.4     19.1      44.7%        15,012
place-11 90,700   16,026    21.8     20.2      44.1%        15,146
======== ======== ========= ======== ========= ============ ==========

The die is 426.6 by 213.3 um. Timing uses ideal clocks. The early sign-off on
this layout passed its sdc, constrained, exceptions and tap checks, and the
placed, scan-stitched netlist was proved equivalent to the RTL. Congestion,
clock tree and routing were not looked at.
