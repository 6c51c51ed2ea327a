route-32: clock gates moved up the tree on the routed layout
=============================================================

The layout of commit dc3654d (the whole run signoff-13) read 356.3 ps of
clock insertion at SS on the flow's own extraction, over the 350 ps limit,
and ``make clock-check``'s script on the flow's parasitics read the same
(356.2 ps). The 79 clock pins over 350 ps were all registers behind three
store entry gates (column 0 bank 0 entry 1, column 2 bank 0 entry 1,
column 3 bank 1 entry 0); every other register came by 339.9 ps and the
latest macro clock pin at 345.1 ps. The clock path of
``u_store.g_column[2].u_column.g_bank[0].u_bank.g_entry[1].data[125]``
runs through seven levels of the builder's tree and a leaf buffer
(``clkbuf_leaf_25_clk``, which drives the gate and two others), then the
gate and its own subtree of two levels: the builder hangs a gate on a leaf
like a register, and the gate's subtree comes on top. The layout of commit
520119d (route-31 trial d), from the same RTL and settings, had its gates
within 335.8 ps, so the margin had been left to where the placer puts the
gates.

Every trial below is the route stage alone (detailed routing, the repair
rounds on the routed layout, fill and GDS), run with four threads on the
global routes of dc3654d, with ``flow/late_gates.tcl`` called at the start
of each routed round.

Trial a: moves in turn, guarded by the early arrival
----------------------------------------------------

A gate with a register after 340 ps moved one level up the tree (its clock
pin onto the input net of the buffer that drove it), one gate after the
other, unless its registers' earliest arrival at SS would fall below the
earliest clock pin of the tree. Round 1 moved five of seven such gates
(gains of 29.5 to 37.4 ps). The gate of column 0 bank 0 entry 1 stayed in
both rounds; on the final database its registers' early arrival (276.2 ps)
less the move's early gain (30.3 ps) fell below the earliest clock pin
(252.9 ps). The skew of the
clock check is the spread of the late arrivals, so that guard was the wrong
one. The final layout read the same 356.3 ps.

A dry run of the same procedure on trial a's final database showed a second
fault: once one gate had moved, its nets were timed on an estimate, and the
port gate, below 334 ps before, read 346.0 ps, so later choices of the same
round were made on wrong figures.

Trial b: choices on the extracted timing, guarded by the late arrival
---------------------------------------------------------------------

All moves of a round are now chosen on the round's extracted timing before
any of them is made. The target is the insertion limit less 5 ps (345 ps),
and no move takes a register behind the gate earlier than 70 ps before the
target. Round 1 moved five gates (349.1 to 356.3 ps before, about 309 to
320 ps after), and round 2 started with its latest register at 344.4 ps.
The final extraction read 344.6 ps of insertion (a data macro) and 53.9 ps
of skew. The clock check's script on the flow's parasitics then failed:
``clkbuf_leaf_25_clk/Y`` had no parasitics, since all three gates on that
leaf had moved and left it driving a net without loads.

Trial c: buffers left without loads removed
-------------------------------------------

Commit bf24a95 removes such a buffer with its net, and routes its input
net again. Round 1 moved the same five gates and removed one buffer. The
second round ended at -0.1 ps, so the third round ran (one more macro clock
buffer) and reached +4.3 ps. The clock check's script on the flow's
parasitics passed: insertion 344.9 ps, skew 54.3 ps, port registers 15.1 ps
from their mean, ``pclk`` 327.7 ps and 7.9 ps. Trial c is the flow of
commit bf24a95, whose whole run is signoff-14.

=================================== ========= ========= ========= =========
Figure (flow, SS)                   dc3654d   a         b         c
=================================== ========= ========= ========= =========
gates moved in round 1              -         5 of 7    5 of 5    5 of 5
setup after round 1 (ps)            -0.8      -1.3      -2.4      -0.7
setup after round 2 (ps)            +0.5      +1.4      +5.1      -0.1
setup after round 3 (ps)            -         -         -         +4.3
setup, final (ps)                   -0.0      -0.1      +3.1      +3.0
setup TNS, final (ps)               -0.0      -0.1      0.0       0.0
hold at FF, final (ps)              +5.1      +4.7      +5.0      +5.1
clock insertion, final (ps)         356.3     356.3     344.6     345.0
clock skew, final (ps)              59.8      59.9      53.9      54.3
cells                               142,421   142,661   142,710   142,966
cell area (um2)                     18,508    18,522    18,524    18,540
hold buffer area                    5.96%     6.04%     6.05%     6.13%
SLVT cells                          26.95%    26.92%    26.90%    26.87%
detailed routing violations         0         0         0         0
=================================== ========= ========= ========= =========
