route-28: a tighter skew bound for the clock tree
=================================================

On route-27 the worst paths after the routed repair were launched 50 to
66 ps after their capture, by the clock alone. On run d, ``take_count[0]``
of the aligner and ``take_count[4]``, which stand a few microns apart, part
at the second level of the builder's tree, and their branches then take
eight levels each (late and early arrival at SS with derates)::

  launch   clkbuf_1_0__f 92.2, clkbuf_leaf_0 142.4, clkbuf_3_1__f 195.8,
           clkbuf_4_1__f 240.5 (one load, 44.7 ps), ... pin at 343.7
  capture  clkbuf_1_0__f 1020.8, clkbuf_2_0_0 1063.7, clkbuf_3_0__f 1090.5,
           ... pin at 1222.2 (281.2 after the edge)
  slack -21.8 ps

The tree builder was given a skew bound of 50 ps, and its tree repair on
the global routes the same. Both bounds were set to 30 ps (``CTS_ARGS`` in
``flow/route.mk``, ``tools/clock_balance.tcl``). Trial k4 reran the layout
from the placement of route-27 with that change alone, and trial k5 also
took the trunk rule of double spacing alone (runs/clock-05.rst).

Results
-------

Flow summaries at SS on the flow's extraction of the final layout:

=================================== ============ ============ ============
Figure                              route-27 d   k4 (bound    k5 (k4 and
                                    (bound 50)   30)          double
                                                              spacing)
=================================== ============ ============ ============
setup, global routes (ps)           -89.9        -59.0        -57.6
setup, final (ps)                   -24.2        -9.8         -1.8
setup TNS, final (ps)               -1,069.8     -38.2        -5.0
head loop, final (ps)               -10.0        -2.7         +8.3
hold at FF (ps)                     +5.2         +5.5         +4.2
clock insertion, tree (ps)          315.5        323.1        338.5
clock insertion, global (ps)        381.1        368.1        370.9
clock insertion, final (ps)         378.9        365.0        353.5
clock skew, final (ps)              77.7         63.5         74.2
port registers from their mean (ps) 23.0         18.4         14.7
SLVT cells                          24.33%       23.81%       25.14%
hold buffer area                    3.71%        4.24%        +4.2BUF
=================================== ============ ============ ============

With the tighter bound the later register clocks of the second repair round
found room: 44 buffers on 41 of 69 failing registers, against 7 on 7 of
105 on run d, and the round took setup from -27.5 to -9.2 ps. The worst
paths left are the packer's placement paths of route-27 (``packet_pending``
-9.8 ps, ``packet_offset[2]`` -7.3 ps, ``control[111]`` -4.8 ps).

On k5 the trunk rule of double spacing alone, which the router keeps,
took setup to -1.8 ps on 5 endpoints, now at the data macros of columns 6
and 7, whose clocks the second round had made later. There the later macro
clocks passed the insertion limit: the buffers in front of a clock pin
take 16.4 to 18.3 ps on this tree, against the 12.5 ps measured on trial
h9 from which ``flow/macro_clocks.tcl`` chose the buffer count, so two
buffers went in where one was asked for and column 7's macro reached
353.5 ps. Trial k6 reran the route stage of k5 with the step at 17.0 ps.

=================================== ============ ============
Figure                              k5           k6 (step
                                                 17.0 ps)
=================================== ============ ============
setup, final (ps)                   -1.8         -8.3
setup TNS, final (ps)               -5.0         -26.7
hold at FF (ps)                     +4.2         +5.6
clock insertion, final (ps)         353.5        341.3
clock skew, final (ps)              74.2         62.0
port registers from their mean (ps) 14.7         14.7
later clocks: macros, registers     7, 26 on 21  4, 18 on 16
SLVT cells                          25.14%       25.13%
hold buffer area                    4.33%        4.27%
=================================== ============ ============

Sign-off's slack check (``signoff run --only slack,electrical``) and the
project's clock check on sign-off's SS parasitics were run on k5 and k6:

=================================== ============ ============
Sign-off figure                     k5           k6
=================================== ============ ============
setup, func, SS (ps)                -0.9 on 1    -2.8 on 2
                                    endpoint     endpoints
hold, func, SS / TT / FF (ps)       +16.6 /      +16.6 /
                                    +13.2 / +4.0 +13.2 / +4.0
electrical                          pass         pass
clock insertion (ps)                354.8        343.4
clock skew (ps)                     71.6         60.2
port registers from their mean (ps) 14.6         14.6
=================================== ============ ============

k5's one failing endpoint is ``stage_data[917]`` to column 7's data macro
(``wd_in[21]``, -0.9 ps), and its clock check fails on that macro's clock
pin alone (354.8 ps, with every register at 349.7 ps or less). On k6 the
two failing endpoints are the packer's placement registers
(``port_control[40]`` to ``control[111]``, -2.8 ps, TNS -3.0 ps), and the
clock check passes every limit: insertion 343.4 ps, skew 60.2 ps and the
port registers 14.6 ps from their mean. The flow keeps k6's step. k6 was built in pieces (the placement of
route-27, the tree and global routes of k5, its own route stage), from
the same netlist and scripts at four threads as a clean run of the commit
that brings the step, which should therefore rebuild it; no clean run has
shown that yet.

::

  fail setup/func/SS -0.002779 ns (at least 0), u_packer.u_port.port_control[40]$_DFF_P_/QN
       to u_packer.u_placement.control[111]$_DFF_P_/D; 2 of 39818 endpoints miss
  insertion 343.4 (limit 350)
  skew 60.2 (limit 80)
  port registers from their mean 14.6 (limit 47)

What failed or went unchecked
-----------------------------

- No whole sign-off run was made on these layouts. The flow's figures are
  its own extraction, and sign-off's are those of its slack and
  electrical checks alone.
- A bound tighter than 30 ps was not tried. The planned top level of
  clock-05 with a tap-tree bound of 25 ps lost setup (-71.5 ps), so the
  bound is not a free gain.
- The register clocks can add a buffer of 17 ps where the room to the
  insertion limit is 13.5 ps (``packet_pending`` at 328.5 ps), since the
  buffer count is chosen with the macros' step of 12.5 ps. Such a pin ends
  at about 346 ps on the flow's extraction, within 350 ps but without the
  8 ps kept in hand for sign-off's extraction.
