clock-03: larger leaf buffers and clusters of 24
================================================

The layout starts from the placement of main's current flow and reruns the
tree and global routing. "Before" is main's flow on the same placement. On
the global routes it gave 406 ps of insertion and 101 ps of skew at SS, and
every sink arrived after 305 ps.

Why the tree is late
--------------------

The builder's tree from the settings on main has ten levels, and the first
ones do little. The root buffer at the ``clk`` pin drives a single BUFx12f
70 um to the south before the first branch, and 31 buffers of the tree drive
one load each. The 32 store entry gates (136 registers each, in the 14 um
channels between the data macros) get the clock at 188 to 213 ps, and their
registers arrive 90 to 116 ps later on average, behind the gate and two
buffer levels. In most trials below, these entries held the latest
registers.

On the global routes every stage grows. We timed each clock net of the tree
once with placement estimates and once with the global routes, on one routed
layout. A trunk stage was 3.2 ps slower in its cell and 2.3 ps in its wire
on average, and a leaf stage 1.7 ps in its cell. A few long trunk nets grew
far more. For example, ``clknet_2_0_0_clk`` (67 um between its pins) was
routed over 115 um, 18 um of it on M2, and its wire delay rose from 5 to
29 ps. The tree builder's estimate does not see this, so each level costs
twice, once in the tree and again on the routes.

Trials
------

Each trial below is a separate script run on the same placement, with the
clock gates made ICGx4 as in the flow, the tree, the trunk rule and layers,
and global routing, but no timing repair. The first row is main's setting.
Against the flow, which repairs timing before it reports, these runs read
8 ps less insertion for main's setting and 8 ps more for the eighth row.

===================================== ====== ============= ============= ====== ======
Trial (SLVT cells, cluster size and   Levels Tree estimate Global routes Port   Clock
diameter)                                    ins. / skew   ins. / skew   spread slew
===================================== ====== ============= ============= ====== ======
BUFx8 to x24, 20 in 25 um (main)      10     342.4 / 56.5  397.9 / 99.6  54.8   49.1
same, trunks on M6 and M7             10     342.4 / 56.5  395.9 / 103.8 56.9   50.2
same, buffers 60 um apart at most     13     387.5 / 54.1  415.1 / 70.7  23.5   46.0
BUFx8 to x24, inverters, 20 in 25 um  11     336.0 / 43.1  382.5 / 80.6  28.8   48.8
BUFx12f to x24, 28 in 30 um           10     369.9 / 114.6 363.9 / 95.0  13.6   64.8
same, tree repair on the routes       10                   362.6 / 91.1  9.7    64.9
x12 to x24, inverters, 28 in 30 um    9      333.5 / 69.3  376.1 / 89.3  24.3   55.6
x12 to x24, inverters, 24 in 25 um    10     333.9 / 76.4  357.8 / 76.0  16.7   44.9
same, clock gates ICGx5               9      364.8 / 89.5  382.9 / 86.3  24.0   61.4
same, clock gates ICGx8DC             8      332.2 / 94.0  378.1 / 124.8 34.4   60.0
same, ICGx8DC but the store entries   10     343.4 / 75.5  383.4 / 92.3  17.7   50.4
===================================== ====== ============= ============= ====== ======

All figures are in ps at SS. The inverters are CKINVDCx12 to x20 beside
BUFx8 leaves, and CKINVDCx16 and x20 beside BUFx12f ones. The port spread is
the largest distance of a port register from their mean, and the clock slew
is the worst at a register clock pin. Two other trials changed nothing in
the tree: a clock wire estimate at the platform's 51 ohm/um, and letting the
builder copy clock gates. The tree's estimate prices trunks by the layers
they will be routed on, and the builder copied no gate.

ICGx8DC gates shorten the tree to eight levels, and the mean arrival on the
routes falls by 10 to 25 ps. The builder then lets the store entry gates
drive longer nets in the channels, and on the routes the skew rose to 125 ps,
with clock pins at up to 60 ps of slew. ICGx5 gates gave a later tree.

Around the eighth row the result is narrow. Clusters of 24 within 22 um gave
359.2 / 72.6 ps on the routes, and 26 within 25 um gave 398.8 / 133.8 ps,
although its mean arrival on the tree's estimate was 16 ps earlier. BUFx16f
and x24 alone gave 363.1 / 83.9 ps with clock pins at 69 ps, and a skew
bound of 40 ps gave 363.8 / 73.1 ps. A length limit of 1.1 times the pin
span plus 10 um on every trunk net, which the router serves first, changed
no arrival.

The setting of the eighth row went into the flow. Its tree has 1,156 buffers
in place of 1,310, with most leaf buffers driving 21 to 24 registers. The
builder used none of the clock inverters on the list, so the gain comes from
the BUFx12f leaves and the larger clusters.

Report lines
------------

Tree step::

  [INFO FLW-0983] pclk root: 10 delay buffers, registers at 285.3 ps against 281.2 ps for clk (slow)

Global-route summary::

  clock_port_slow count 2193 min 299.6 mean 315.2 max 325.8 from_mean 15.6
  clock_macro_slow count 22 min 278.6 mean 300.8 max 315.1 from_mean 22.3
  clock_other_slow count 16204 min 298.3 mean 318.0 max 350.1 from_mean 32.1
  clock_insertion_ps_slow 350.1
  clock_skew_ps_slow 71.5
  clock_pclk_mean_ps_slow 291.8 against clk 317.6

Before and after
----------------

=================================== =============== ===============
Global routes                       before          clock-03
=================================== =============== ===============
setup WNS / TNS, func SS (ps)       -72.2 / -3144.9 -61.5 / -2472.1
setup WNS, func FF (ps)             178.0           161.8
hold WNS, func SS / FF (ps)         20.2 / 6.6      16.8 / 3.3
hold WNS, shift SS / FF (ps)        20.2 / 6.6      16.8 / 3.3
clock insertion / skew at SS (ps)   406.2 / 100.6   350.1 / 71.5
clock insertion / skew at FF (ps)   269.8 / 76.1    239.1 / 52.2
port registers from their mean (ps) 60.2            15.6
pclk mean against clk, SS (ps)      292.0 / 344.3   291.8 / 317.6
clock pin slew, worst (ps)          47.0            47.6
clock pins over 60 ps               0               0
clock buffers                       1326            1173
hold buffers (area)                 4.99%           3.94%
SLVT cells                          30.44%          24.01%
=================================== =============== ===============

What failed or went unchecked
-----------------------------

Insertion is 350.1 ps on the global routes, so it misses the 350 ps limit by
0.1 ps. Setup at SS still misses by 61.5 ps. The tree repair on the global
routes changed 37 cells and was undone, because hold at FF fell from 3.5 to
0.7 ps. Judged by skew alone, without the data paths, it kept two rounds of
22 cells each, but the skew stayed at 76.9 ps by its own count and the stage
summary did not change by 0.1 ps in any figure, so the repair stays as it
was.

The clock slew in the summary is the worst over the SS and FF scenes. Timed
afterwards with the TT libraries on the same global routes, the worst clock
pin had 43.7 ps, and none was over 60 ps. The pclk registers arrive 26 ps
before the clk registers at SS on the global routes (7 ps after them on the
tree's estimate), and shift hold still holds with 3.3 ps at FF. The trials
ran on one placement with one seed. Detailed routing, extraction and the
sign-off command were not run on this layout.
