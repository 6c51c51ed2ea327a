route-26: the head loop's wires and skew, and later clocks at the macros
=========================================================================

Where the head loop's time goes
-------------------------------

The layout tool's own path report (``report_failing_paths``) on the
extracted layout of trial h9, which signoff-04 rebuilt exactly, splits the
worst path of design review G2, the head state macro's read data to link
macro 2's read enable (-42.7 ps), into:

::

  skew -62.8  uncertainty 28.0  setup 50.0  launch 239.8
  logic 359.0  buffers 98.9  wire 145.2 (best wire 26.5)
  distance 80.2 um, wire length 454.9 um (5.7 times the distance)

and link macro 0's read data to link macro 2's read address (-36.0 ps) into
skew -36.9, logic 423.2, buffers 48.1 and wire 151.1 ps (best 9.5 ps) over
499 um for a distance of 28.8 um. The loop's 1,166 gates (141 um2) stand at
x = 280 to 382 um, east of the east link pair, next to the per-queue close
records that the loop compares with; the macros stand at x = 143 to 281 um.
So two causes each cost more than the miss: the clock reaches the link
macros up to 63 ps before the head state macro, and the loop's wires run
east and back.

Skew: link macro 2's read clock comes at 302.6 ps and the head state
macro's at 338.2 ps (late arrivals at SS). Between link macros 0 and 2 the
paths run both ways, and their slacks add up to -54.4 ps whatever their
clocks, so a later clock at the macros can bring the loop to about -27 ps
on its own, not to 0.

Trials
------

Each trial starts from the same netlist on four threads (i4 on three), the
later ones from h9's global routes or from the placement.

============================== =========================================== ===========================
Trial                          Change                                      Result
============================== =========================================== ===========================
i1                             the layout tool's own repair of the routed  final setup -40.2 ps,
                               layout (``repair_routed_timing``, three     TNS -630 ps, hold at FF
                               rounds, with clock moves allowed) in place  +2.4 ps (flow's
                               of flow/eco.tcl                             extraction)
i2                             ``-useful_skew 45`` for the tree repair on  the same layout as h9,
                               the global routes                           figure for figure
i3                             the loop's 980 gates and 32 registers       placed -48.2, tree -41.1,
                               moved after global placement into the gap   global routes -286.7 ps
                               between the head state macro's and the      (TNS -75,979), 41,987
                               east link pair's pin bands (x = 229 to      routing violations
                               252 um, order kept)
i5                             gates only, into x = 229 to 300 um          placed -110.6, tree -104.8;
                                                                           stopped
i6                             gates only, halfway to x = 240 um           placed -129.4, tree -100.9;
                                                                           stopped
i7                             as i3 without the queue number registers,   placed -30.1, tree -18.1,
                               which select the records                    global routes -299.1 ps
                                                                           (TNS -28,334); stopped
i8                             as i7, the gates' spread in y doubled       placed -105.3, tree -110.0,
                               (y = 90 to 195 um)                          global routes -148.7 ps;
                                                                           stopped
i4                             one LVT x4 buffer in front of macro clock   final setup -48.6 ps,
                               pins whose inputs missed, before the first  skew 72.7 ps (flow's
                               repair round                                extraction)
i10                            flow/macro_clocks.tcl at the start of the   see below
                               second repair round
============================== =========================================== ===========================

Setup figures are the flow's own at SS (h9: placed -68.3, tree -74.6,
global routes -58.6, final -44.9 ps). In i3 and i7 the loop met timing
better than ever on the placement and after the tree, but the gap between
the pin bands is 25 um wide, and the loop's buses (the four link macros'
64-bit read data, the records' multiplexer outputs) then crowded it: the
global router's tightest area rose from 120% to 127-130% of what detailed
routing can fill, and single nets in the gap took 90 to 140 ps of wire.
Spreading the gates (i5, i6, i8) cost more on the placement than it saved
on the routes. Moving gates by script is a third placement attempt on G2,
after the stacked link macros (route-22) and the placer region (route-23);
none is kept.

i1 gained 4.7 ps of setup over the project's repair, with fewer hold
buffers, but left hold at FF closer to 0, and is a command of the layout
tool's own. i2 changed nothing. In i4 one LVT buffer added 50 to 58 ps,
far more than asked, and setup lost 3.7 ps, though the macros' later
clocks took the skew under 80 ps.

Later clocks at the macros (i10)
--------------------------------

``flow/macro_clocks.tcl`` times each macro clock pin once the routed
layout has had its first repair round, and puts whole SLVT x12 buffers
(about 12.5 ps each) in front of it: where the paths that it captures miss,
by what they need plus 5 ps but by no more than half the difference to the
slack of the paths that it launches, and, in the second pass, up to 70 ps
below the latest register, where the launched paths have the time; never
within 8 ps of the 350 ps insertion limit. The second round's repair of
setup, hold and slew then follows, and the changed nets are routed again.

In i10 it put 27 buffers in front of 19 clock pins, among them the read
clocks of all four link macros (15 to 32 ps) and the data macros of
columns 0, 1, 5, 6 and 7.

=============================== ============ ============
Figure (flow's extraction)      h9           i10
=============================== ============ ============
setup, final (ps)               -44.9        -30.5
setup TNS, final (ps)           -1,762       -1,010
hold at FF, final (ps)          +5.4         +4.8
clock skew, final (ps)          90.3         75.5
clock insertion, final (ps)     382.4        382.5
hold buffers                    3.33%        3.44%
SLVT cells                      26.83%       26.79%
=============================== ============ ============

Sign-off's own slack and electrical checks (``signoff run --only
slack,electrical``) and the project's clock check on i10, with the SS
parasitics of that run:

=============================== ============ ============
Figure                          h9           i10
=============================== ============ ============
setup at SS (ps)                -42.5        -27.4
endpoints that miss setup       59           48
setup TNS (ps)                  -896         -516
hold at FF (ps)                 +2.2         +2.2
electrical                      pass         pass
clock insertion (ps)            388.4        388.4
clock skew (ps)                 93.5         78.8
macro clock pins, late (ps)     294.9-338.2  309.6-356.6
=============================== ============ ============

h9's sign-off figures are those of signoff-04, whose layout is the same.
The worst path is now link macro 2's read data to link macro 0's read
address (-27.4 ps), the loop between the two macros that no clock can
mend. The skew passes by 1.2 ps, since the macros no longer set its low
end (309.6 ps against the registers' 314.3 ps). Insertion still misses at
the same registers. One data macro's clock pin came to 356.6 ps on
sign-off's extraction, over the 350 ps that the script keeps to on the
flow's own (it saw 342 ps or less), so the cap holds only as far as the
two extractions agree. The change is kept (commit 7d1854b).

On top of it (i11)
------------------

i11 ran the layout tool's own routed repair of i1 (three rounds, clock
moves allowed) after the project's repair with the later macro clocks, on
the same global routes. It took setup from -30.2 to -25.4 ps and TNS from
-1,010 to -311 ps on the flow's extraction, with hold at FF at +5.0 ps. It
is not in the flow: the whole sign-off run of this commit's flow had
already started, and the command is the layout tool's own, so it would
stand in tools/. On i10's sign-off parasitics, the tool's path report
still gives the loop between link macros 0 and 2 139 to 173 ps of wire
against a best of 10 to 14 ps, over 490 to 520 um for 28 to 42 um of
distance, and 12 to 25 ps of skew; the wires are what is left to mend.
