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

Sign-off checks on the repaired layout
--------------------------------------

The sign-off command's own slack and electrical checks
(``signoff run --only slack,electrical``, a partial run, no sign-off) ran on
h5 and on two variants of the repair built from h5's global routes:

- h8: the repair with a design repair at the slew margin ahead of the setup
  repair in each round.
- h9: the same design repair after the hold repair instead (the flow from
  commit 28fa59b).

================================ ============ ============ ============
Figure (sign-off command)        h5           h8           h9
================================ ============ ============ ============
setup at SS (ps)                 -42.6        -52.9 (flow) -42.5
hold at FF (ps)                  +2.2         +5.4 (flow)  +2.2
hold at TT (ps)                  +14.0        -            +14.0
hold at SS (ps)                  +22.5        -            +22.5
pins over the slew limit         2            -            0
================================ ============ ============ ============

In h5 the first round's hold buffers left two pins over the slew limit,
``u_store.g_column[2].u_column.g_bank[0].u_bank.head/D`` at 0.3395 ns and
the output of the hold buffer that drives it at 0.3387 ns (0.32 ns
allowed). h8 cleared the slew ahead of each setup repair, which held setup
at -52.9 ps on the flow's extraction, so its sign-off checks were stopped.
h9 repairs slew after setup and hold, keeps h5's setup and hold, and passes
the electrical check. Hold now passes at every corner in both modes on the
sign-off command's extraction, and setup still misses on the head loop by
42.5 ps on 59 endpoints. No whole sign-off run has been made on this flow.
