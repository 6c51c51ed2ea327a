place-12: the RTL with two deferred entries per data macro
==========================================================

This is the placement that CI makes from commit 7bb0565, in which the store
holds two deferred writes per data macro with a four-cycle deadline, and packets
commit five cycles after stage 3. Synthesis gave 97,168 cells with 18,458
registers (from 90,700 and 16,026). The flow and its settings are those of
place-10.

The worst paths are the head loop through the link memory, as in place-11,
and the packer's port-register to placement path:

.. code-block:: text

   u_store.u_link_memory.g_macro[0] rdata_out -> g_macro[0] raddr_in        +16.0 ps
   u_packer.u_port.port_control[48] -> u_packer.u_placement.packet_offset[2] +16.1 ps
   u_packer.u_port.port_control[48] -> u_packer.u_placement.control[97]     +16.7 ps

======== ======== ========= ======== ========= ============ ==========
Run      Cells    Registers WNS ps   Hold ps   Utilization  Cell um2
======== ======== ========= ======== ========= ============ ==========
place-11 90,700   16,026    21.8     20.2      44.1%        15,146
place-12 97,168   18,458    16.0     8.3       44.0%        16,665
======== ======== ========= ======== ========= ============ ==========

The die is 435.3 by 217.6 um, and the 16 scan chains hold 1,153 or 1,154
flops each. The placed, scan-stitched netlist was proved equivalent to the
RTL. Timing uses ideal clocks, and congestion, the clock tree and routing were
not looked at. The picture step first drew no standard cells for this layout,
because the viewer leaves out cells narrower than about a pixel, and the wider die had
pushed them under that at 1,600 pixels. It now draws at 3,200 pixels and
averages down to 800.
