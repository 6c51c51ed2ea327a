route-20: port buffers on the scan outputs, a slew margin, repeaters on long wires and x8 clock gates
=====================================================================================================

signoff-02 on route-19 left four misses that the flow itself could mend.
The worst setup path began at link macro 0's read data, whose net ran 199 um
to the head loop east of the east link pair with no repeater. The macro
drives it as an ideal source, so repair saw no slew or load to fix, and at
SS the wire alone took about 135 ps:

::

  0.3260 ^ u_store.u_link_memory.g_macro[0].u_ram.u_macro/rclk
  0.5658 ^ u_store.u_link_memory.g_macro[0].u_ram.u_macro/rdata_out[20]
  0.7227 ^ remap95267/Y (AO21x1_ASAP7_75t_SL)      0.1568 with the wire
  ...
  1.2826 v u_store.u_link_memory.g_macro[0].u_ram.u_macro/raddr_in[4]
  -0.0935   slack (VIOLATED)

Seven pins measured 0.388 ns of slew against 0.32 ns on wires of about
130 um, whose estimate had been just under the limit, and the scan outputs
12 to 15 met their chains' last flops with no buffer, because the ports
were tied off when the flow buffered the ports and the scan stitch joined
them later. The latest clock pins were the deferred-write registers, 58 ps
behind their ICGx4 clock gates.

The flow now adds a buffer at each scan output in the stitch, keeps 20% of
each slew limit in hand in every repair (SLEW_MARGIN), adds repeaters to
every wire over 100 um right after the first repair of the placement
(flow/wire_length.tcl), and makes the clock gates ICGx8DC_ASAP7_75t_SL. Three
trials ran on four threads from the same synthesized netlist:

- g1: all four changes.
- g2: g1 without the repeaters.
- g3: g1 with repeaters on wires over 70 um.

============================== ========== ========== ========== ==========
Figure                         route-19   g1         g2         g3
============================== ========== ========== ========== ==========
setup WNS, placed (ps)         -98.2      -96.8      -105.7     -116.6
setup WNS, tree (ps)           -80.2      -116.4     -87.9      -96.0
setup WNS, global routes (ps)  -99.2      -94.5      -136.5     -117.1
setup TNS, global routes (ps)  -8,644     -12,691    -26,516    -34,294
insertion / skew, global (ps)  377.4/95.5 354.6/81.6 362.7/-    412.5/100.1
tracks over 115%               9,632      5,104      9,897      5,705
hold buffers, global routes    3.93%      4.30%      3.80%      4.85%
SLVT share, global routes      23.28%     25.09%     22.46%     28.55%
cell area, global routes (um2) 18,083     17,976     17,785     18,423
detailed routing violations    421        415        -          -
============================== ========== ========== ========== ==========

Repeaters every 100 um halved the tracks over 115% and gave the best setup
at global routing, likely because timing-driven placement no longer pulls
the cells of long critical nets into the centre. At 70 um the extra buffers
cost more than they gained, and the SLVT share passed its 28% limit. g1 is
kept, and g2 and g3 were stopped after global routing.

The repeaters inserted 3,929 buffers in 3,910 nets. The scan outputs now
each have their own buffer (resized to HB1xp67 by hold repair), and the
clock gates took insertion at global routing from 377.4 to 354.6 ps, with
19 clock pins over 60 ps of slew at SS on the tree's estimate.

Detailed routing of g1 closed every net in the first call and left 415
violations, after 7.5 minutes:

::

  violations 415
     162  elsewhere
     156  pin edge of u_link_memory.g_macro[1]
      36  pin edge of u_link_memory.g_macro[3]
      30  pin edge of u_link_memory.g_macro[0]
      14  channel mouths
      13  over a link or state macro
      80  pin edge of u_link_memory.g_macro[1], Short, M6
     102  elsewhere, 20 um square at (260, 120) um

Link macro 1's pins face the centre on M4 at the 0.144 um M4 pitch, so
every M4 track along its edge carries a pin and the escapes turn onto M5
and M6 inside the 10 um pin band. The east-west traffic of the centre passes
the same band and the south-west corner of the east pair, which is where
the M6 shorts and most other violations stand. The worst setup path at
global routing is now the packer's placement control (32 levels of logic
from the skid valid register), and the head loop comes second. Sign-off has
not run on g1. The release run rebuilds this layout from a clean checkout.
