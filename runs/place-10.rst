place-10: the RTL at 85,609 cells
=================================

The RTL grew while the flow was brought up, from 65,716 cells and 13,053
registers at place-01 to 85,609 cells and 15,918 registers here, against the
plan's 50,000 cells. The outline follows the netlist (423.4 by 211.7 um) and
placement stays at 44.7% utilization, so the flow itself needed no change.
The placed block holds 106,223 standard cells besides taps, of which 14.8%
are SLVT.

The worst paths start in the packer's port registers in the north band and
end in its placement control, or run from that control into the queue
manager's occupancy counters:

.. code-block:: text

   u_packer.u_placement.control[115] -> u_store.u_queue_manager.occupancy[209]   24.4 ps
   u_packer.u_port.port_control[32]  -> u_packer.u_placement.packet_offset[2]    24.4 ps
   u_packer.u_port.port_control[32]  -> u_packer.u_placement.control[91]         25.6 ps

Synthesis still estimates the packer's placement path 125 ps late before
placement repair (FLOW-040), with about 30 cells between registers, so it
has little room left for the clock tree's skew.

======== ========= ======== ========= =============== ==========
Run      Cells     WNS ps   Hold ps   Utilization     Cell um2
======== ========= ======== ========= =============== ==========
place-09 68,900    46.0     12.2      44.7%           11,914
place-10 85,609    24.4     19.1      44.7%           15,012
======== ========= ======== ========= =============== ==========

The early sign-off run on this layout fails only its check of port budgets
and drivers, for want of port entries in the sign-off configuration for the
scan ports and for shift mode. With those entries added the same layout gave
SIGNOFF PARTIAL with every early check passing.
