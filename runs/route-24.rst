route-24: hold at FF after extraction, and repair on the routed layout
======================================================================

The release build of route-21 routed clean, but once extracted it missed
hold at FF by 13.4 ps, on 153 endpoints in the sign-off run of release 1.0
(func and shift), though the global routes had read +5.1 ps. Most of the
failing paths end at scan inputs of the deferred-write registers, whose
clock comes late behind their slot clock gates, and a few are functional:

::

  u_store.g_column[4].u_column.g_bank[1].u_bank.head/QN
    -> u_store.g_column[4].u_column.g_bank[0].u_bank.g_entry[0].data[87]/SI
       -13.4 ps (FF, flow extraction), -14.4 ps (sign-off)
  u_packer.u_port.port_data[771] -> u_unpacker.u_aligner.egress_chunk_valid[5]
       -9.9 ps (FF, flow extraction)

Two fixes were tried, on four threads from the same netlist:

- h4: a hold margin of 20 ps in place of 5 ps in the repairs before
  routing.
- h5: a repair stage on the routed layout (flow/eco.tcl, called from the
  route stage's hook). It extracts the layout, repairs setup at SS and hold
  in both modes at SS and FF, takes the wires off the nets of new, moved and
  resized cells, routes them again and extracts again, in two rounds.

============================== ========== ========== ==========
Figure                         h1         h4         h5
============================== ========== ========== ==========
hold at FF, global routes (ps) +5.1       +12.5      +5.1
hold buffers, global routes    2.66%      4.90%      2.66%
detailed routing violations    0          916        0
setup, extracted (ps)          -53.3      -          -44.8
hold at FF, extracted (ps)     -13.4      -          +5.4
hold at SS, extracted (ps)     +4.4       -          +22.5
hold buffers, final            2.66%      -          3.33%
SLVT share, final              27.35%     -          26.83%
============================== ========== ========== ==========

h4's 2,400 extra hold buffers crowded the router, which ended with 916
violations, and its final report then refused to extract. In h5 the first
round inserted 2,399 hold buffers, resized 1,784 cells and routed 7,375
nets again, the second round routed 447 nets again, and detailed routing
ended with no violation after each round. The stage took about six minutes
on four threads. A third round, tried by hand on a copy, changed setup by
0.1 ps and hold not at all.

The extracted figures are the flow's own. Its hold at FF before the repair
(-13.4 ps) was within 1 ps of the sign-off run on the same layout (-14.4 ps).
Sign-off has not run on h5. Setup still misses on the head loop (design
review G2), and the flow's clock report reads 382.5 ps of insertion.
