clock-02: own trunks for the port band, the data macro row and the centre
=========================================================================

The plan's clock tree has a trunk along the north band for the port
registers, a trunk along the data macros' clock pins and a tree from the
centre for the rest. ``flow/clock_trunks.tcl`` builds it before the tree
step, from queries alone. It sorts the sinks of ``clk`` into the three
groups, puts eight taps along the middle of the band and four along the row
just above the macros' clock pins, joins each row of taps pairwise at their
midpoints up to one buffer, and puts one buffer at the centre of the core
for every other sink. A root buffer at the ``clk`` pin drives the three
branches. The trunk buffers are dont_touch, and the tree builder is given
the port tap nets, the centre net, the clock gates' nets and ``pclk`` to
grow trees on (``-clk_nets``). After the tree, ``flow/trunk_balance.tcl``
puts buffers ahead of the earlier branches until their mean arrivals meet
the latest one. With ``CLOCK_TRUNKS = 1`` in ``flow/route.mk`` the flow
takes this path.

Most registers hang behind clock gates, so only 84 port registers sat on
``clk`` itself. The first trial (a) gave the band taps those 84 alone. The
second (b) also moved the nine gates whose registers all lie in the band
(the port gate with 1,085 registers and the eight aligner chunk gates with
128 each) onto the band taps.

Both trials ran in a session of their own on the placement of clock-01,
with the tree, the balance and global routing but no timing repair and no
tree repair on the global routes. The builder's own tree with the same
options went through the same session for the comparison.

=================================== ============ ============ ============
Global routes, SS (ps)               own tree     trunks (a)   trunks (b)
=================================== ============ ============ ============
insertion                            374.8        560.0        572.6
skew                                 85.4         314.0        325.0
port registers, mean / max           304.4 / 326  415.1 / 475  374.0 / 433
data macros, mean / max              317.6 / 333  326.7 / 358  329.9 / 359
other registers, mean / max          318.9 / 375  384.2 / 560  401.6 / 573
clock pins over 60 ps at TT          0            16           16
=================================== ============ ============ ============

Trial (b) reported on its balance:

::

  clock trunks: centre branch of 16210 sinks from 386.9 to 386.9 ps with 0 delay buffers
  clock trunks: macro branch of 16 sinks from 290.5 to 397.2 ps with 5 delay buffers
  clock trunks: port branch of 2193 sinks from 359.5 to 383.1 ps with 1 delay buffers

The trunks lose on two counts. With a list of nets, the tree builder grows
each gate's tree on its own and does not balance it against the rest, so the
registers behind the 79 gates arrive up to 190 ps after those beside them in
the centre tree. The balance then can only pad the port and macro branches
to the late centre mean. The macro taps each drive four macro clock pins
over about 100 um, which leaves those 16 pins at 78 ps of slew at TT. The
builder's own tree stays, and the trunk scripts stay in the flow, switched
off.

What failed or went unchecked
-----------------------------

Neither trial was repaired or routed further, so their slack is not
comparable (setup -337 ps and hold -281 ps at SS for (b) before repair).
Three changes would be tried next: a tree of the gates' own below the band
and centre taps that the builder can balance (the gates as sinks of the tap
nets and their nets built first), one macro tap for each pair of macros,
and the trunk on M6 and M7, which took 8 ps off the own tree's insertion in
the same session.
