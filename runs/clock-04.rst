clock-04: a planned top level for the clock tree
================================================

The builder's own tree on main reaches no clock pin before 253 ps on its
estimate (i10) and 309.6 ps on the extracted layout of signoff-05. On its
worst path it takes five levels of 38 to 40 ps to reach the leaf buffers of
the link macros. The trial here replaces the top of that tree with an H-tree of our own
(``flow/clock_trunks.tcl``), copies the clock gates per tap region, and
leaves the builder the gates' subtrees and one tree below each tap. The
stage that the H-tree is built from was measured first
(``scripts/clock_stage.tcl``, ``make clock-stage``), and the plan's "Clock
tree" section gives the levels and the budget.

Every trial starts from the placement of trial i10 (route-26), copied from
its build, and runs ``make cts grt`` on four threads. The baseline is i10's
own tree step and global routing on the same placement, as main's flow
builds them.

Trials
------

======= ================================================================ =============== ===============
Trial   Change                                                           Tree estimate   Global routes
                                                                         ins. / skew     ins. / skew
======= ================================================================ =============== ===============
base    main's tree (builder alone)                                      330.9 / 77.8    379.1 / 94.3
a       binary H-tree to 8 by 4 taps, one BUFx24 at each node driving    405.0 / 70.9    not run
        both branches, gates copied per region, BUFx4 gate pads
b       a driver of its own for every branch (BUFx16f)                   333.9 / 71.6    389.4 / 108.6
c       blocks of 2 by 2 regions cut straight from the halves, gate      297.5 / 67.6    334.1 / 89.4
        groups of at most 120 registers and 30 um, BUFx12f gate pads
d       as c with 16 by 8 taps, one quartering more in the trunk         334.7 / 54.9    361.0 / 61.3
e       as c, the head loop's macros on one tap, taps padded only where  290.8 / 66.4    328.1 / 83.1
        a whole pad fits
f       as e with 16 by 8 taps, their blocks cut straight from the       333.6 / 63.2    351.9 / 57.1
        halves
g       as e, LVT pads, and macro clock pins padded to 55 ps before the  306.5 / 66.2    339.3 / 84.5
        latest (BUFx4)
h       as g with SLVT pads, BUFx12f at the macro pins                   289.4 / 58.3    332.1 / 81.8
i       as h, the gates of pclk with subtrees of their own (the flow as  289.1 / 58.5    317.3 / 64.9
        committed)
======= ================================================================ =============== ===============

All figures are the flow's summaries at SS, in ps.

Stage measurement
-----------------

``make clock-stage`` builds chains of four equal stages on a layout of
their own (BUFx16f and BUFx24, SLVT, 60 to 200 um apart, horizontal and
vertical, under the trunk rule and on M6 and M7 alone), routes and extracts
them, and times the second stage at SS with the late derate. From its
report::

  direction  cell                       um   estimate     groute  extracted       slew  routed_um
  horizontal BUFx16f_ASAP7_75t_SL      120       35.4       35.8       34.4       36.2      119.0
  horizontal BUFx16f_ASAP7_75t_SL      150       41.3       41.8       40.7       49.3      149.0
  horizontal BUFx24_ASAP7_75t_SL       150       45.3       45.9       45.5       48.3      148.6
  vertical   BUFx16f_ASAP7_75t_SL      150       39.1       39.8       39.9       47.7      150.9

A BUFx16f stage of 150 um takes 40 ps with 48 ps of slew at the next
input, and the BUFx24 is 5 ps slower at every length, since its own input
loads the stage before it. The plan takes 150 um of BUFx16f as the stage.
The H-tree's longest branch is 105 um, so it has no repeaters.

How the top level was built
---------------------------

Trial a gave each node of the H-tree one BUFx24 for both branches. Its
clock pins came between 290 and 421 ps on the tree's estimate, because the
root and five binary levels of 28 to 34 ps each took 231 ps to the taps.
Trial b gave every branch its own BUFx16f at the node, which took the trunk
to 151 ps before the taps, and trial c cut each half straight into blocks of two by
two regions, one level less. In b the latest clock pins sat behind large
gate groups, with subtrees of up to 114 ps below the gate and BUFx4 pads of
43 ps after it. Trial c cut the gate groups to 120 registers and 30 um, and
made the pads BUFx12f, and the latest gate subtree fell to 85 ps.

On c the worst setup path on the global routes ran between the two link
macros in the middle of the die, which hung from different taps::

  Startpoint: u_store.u_link_memory.g_macro[2].u_ram.u_macro
  Endpoint: u_store.u_link_memory.g_macro[0].u_ram.u_macro
                        310.5  310.5   clock network delay (propagated)
                        211.6 1152.6   clock network delay (propagated)
                              -108.7   slack (VIOLATED)

so from trial e on, the macros with separate read and write clocks share
one tap. The same path still leads on e (-72.8 ps, launched at 288.9 ps and
captured at 223.4 ps). Trials d and f took the same tree to 16 by 8 taps.
The latest pin of a tap tree then comes 66 ps after the tap in the median (105 to 117 ps at
most), against 104 ps (140 ps at most) with 8 by 4 taps, but the trunk
gains a level, so the skew falls and the insertion rises.

Trial e timed on its global routes, latest clock pin (the layout tool's
reading of ``5_1_grt.odb``, arrival at each pin in ps, names shortened)::

  trunk_root59378/A        13.3     port
  trunk_node59377/A        48.5     centre
  trunk_node59374/A        92.0     half
  trunk_tap59365/A        138.4     tap
  clkbuf_leaf_7_.../A     221.4     tap tree, two levels
  u_port_gate.u_cell_copy8/CLK  259.3
  clock_gate_pad59307/A   279.3
  clkbuf_leaf_2_.../A     304.5
  port_data[550]/CLK      328.8

The centre and half stages take 43.5 and 46.4 ps here, against 40.2 ps for
the centre stage on the tree's estimate of trial b and about 32 ps for a
measured stage of 105 um, although on trial b the guides of such nets lie
on M6 and M7 under the trunk rule. The measured stage does
not grow so on its global routes, which leaves the growth unexplained. The
tap tree of two builder levels takes 89 ps, 19 ps over the plan.

On e the macros and a few taps made the early end of the skew on the
global routes (macro pins from 244.9 ps, other registers from 251.8 ps,
latest 328.1 ps). Trial g padded every macro clock pin more than 55 ps
before the latest one at the tree, and made all pads LVT to save SLVT cells.
The LVT gate pads came later than the SLVT ones, and the BUFx4 pads left
six clock pins over 60 ps of slew (the worst a macro's read clock, 70.7 ps
at the head state macro on the global routes), so g lost 11 ps of insertion
and saved 0.2% of SLVT. Trial h went back to SLVT pads with BUFx12f at the
macro pins. Trial i also gives the two gates of ``pclk`` a subtree. The tap
tree step builds nothing behind a gate on the nets it is given, so through
trial h these gates drove their 33 and 10 registers themselves (seen on
trial b's layout).

Before and after
----------------

Trial i against the baseline on the same placement, from the flow's
summaries (``cts_summary.txt``, ``grt_summary.txt``):

=================================== ============== ============== ============== ==============
Figure                              base, tree     i, tree        base, global   i, global
                                                                  routes         routes
=================================== ============== ============== ============== ==============
clock insertion, SS (ps)            330.9          289.1          379.1          317.3
clock skew, SS (ps)                 77.8           58.5           94.3           64.9
earliest clock pin, SS (ps)         253.1          230.6          284.7          252.4
port registers from their mean (ps) 13.3           20.1           23.2           24.9
macro clock pins, min / mean (ps)   253.1 / 263.5  230.6 / 246.3  284.7 / 302.3  254.2 / 267.7
clock insertion / skew, FF (ps)     224.2 / 59.5   197.4 / 35.8   257.7 / 72.4   221.1 / 48.3
setup WNS / TNS, func SS (ps)       -74.6 / -4023  -87.9 / -6480  -58.6 / -4179  -61.7 / -3451
hold WNS, func SS / FF (ps)         11.1 / 2.2     11.4 / 1.0     20.2 / 5.1     20.2 / 5.2
hold WNS, shift FF (ps)             2.2            1.0            5.1            5.2
clock pin slew, worst (ps)          100.5          50.5           59.3           38.3
clock pins over 60 ps, SS           39             0              0              0
clock buffers                       1170           1993           1170           1993
hold buffers (count, area)          4511, 2.19%    3710, 1.79%    5639, 2.66%    5823, 2.69%
SLVT cells                          23.25%         24.68%         27.35%         28.68%
cell area (um2)                     17384          17689          17813          18314
=================================== ============== ============== ============== ==============

The clock buffers of trial i count the 42 trunk buffers, 139 gate pads, 34
tap pads and 5 macro pads besides the builder's own, and 183 gate copies
stand beside the 77 gates. The tree step reports::

  [INFO FLW-0986] clock trunks: 77 clock gates of clk, 183 copies, 260 in all
  [INFO FLW-0988] clock trunks: gate subtrees from 24.1-84.5 ps to 45.5-84.5 ps against 57.5 ps, with 139 pads on 126 gates (slow)
  [INFO FLW-0984] clock trunks: 31 taps of 8 x 4 regions (52.4 x 51.8 um), 42 trunk buffers
  [INFO FLW-0979] clock trunks: 5 pads ahead of macro clock pins, up to 272.9 ps (slow)
  [INFO FLW-0985] clock trunks: 31 taps with clock pins from 188.2 to 327.9 ps, after 34 pads on 18 taps from 262.4 to 327.1 ps (slow)
  [INFO FLW-0980] clock trunks: 783 nets with double width and spacing

and global routing::

  [INFO FLW-0981] clock trunks: 794 nets kept on M5 to M7

with one gcell edge over its free tracks, and 13.5% of the die above 100%
of what detailed routing can fill (120% at most, at x = 263 to 266 um,
y = 146 to 148 um).

The arrivals in the FLW-0985 line are timed before the repair of setup and
hold and the pclk delay, and read later than the stage summary. On trial
i's global routes all 76 nets driven by trunk buffers and tap pads carry
the trunk rule, and their guides hold 4,384 um on M5 to M7 and 595 um
below M5.

On the new head loop (trial k1)
-------------------------------

Trial k1 ran the flow with the top level (trial i's settings) from the RTL of
head-loop-01 to the final layout: synthesis, placement with the loop margin,
the tree, global and detailed routing and the repair on the routed layout.
The same netlist and placement with the builder's own tree is route-27's
main run. Flow summaries at SS:

=================================== ============== ============== ==============
Figure                              k1, tree       k1, global     k1, final
                                                   routes
=================================== ============== ============== ==============
clock insertion, SS (ps)            314.2          353.1          402.9
clock skew, SS (ps)                 78.2           97.2           115.6
earliest clock pin, SS (ps)                        255.9          287.2
port registers from their mean (ps)                33.2           39.9
setup WNS, func SS (ps)             -68.7          -90.2          -55.3
hold WNS, FF (ps)                   5.0            5.1            -1.1
SLVT cells                          22.06%         25.52%
=================================== ============== ============== ==============

The builder's tree on the same placement ended at 378.9 ps of insertion,
77.6 ps of skew and -25.6 ps of setup (route-27). On this placement the
taps' latest clock pins spread from 188.1 to 348.9 ps before the tap pads
(FLW-0985), against 188.2 to 327.9 ps on i10's, and the tree lost 50 ps
more from the global routes to the routed layout than the builder's tree
did (from 353.1 to 402.9 ps). The cause of that growth was not found. The
flow keeps the builder's tree (``CLOCK_TRUNKS = 0``).

Sign-off's own equivalence checks were run on trial i's global routes
(``signoff run`` with ``--only equiv,rtl`` on a copy of the project's
description that names ``grt.def``). Both passed, with the gate copies::

  PASS  equiv        6 of 6 items passed, 69 s
  PASS  rtl          6 of 6 items passed, 297 s

so the gate copies would not stop sign-off, although the project's own
equivalence job could not prove them (below).

What failed or went unchecked
-----------------------------

* SLVT cells reach 28.68% of all cells on the global routes, against the
  plan's 28% and the baseline's 27.35%. Trial g made every pad LVT and saved
  0.2% only. The 823 added clock cells and 183 gate copies are all SLVT, and
  the rest comes from the repair of setup. This is open.
* Trials h and i differ only in the subtrees of the two pclk gates, yet i
  came 14.8 ps earlier and 16.9 ps tighter on the global routes. The later
  repair steps move that much between runs of nearly the same netlist, so a
  single trial's figure carries about that uncertainty. Every trial ran on
  the one placement of i10 with one seed.
* The trunk stages take 43 to 46 ps on the global routes against about
  32 ps for the measured stage of the same length. The cause was not found.
  The plan's budget misses by 42 ps on trial i, most of it in the tap
  trees, gates and leaves.
* On trial i's global routes the worst setup path runs from a port control
  register to a placement control register (-61.7 ps, -55.9 ps on the
  baseline), and the head loop's macros follow (-60.3 ps from the head
  state macro, -59.3 ps between link macros 2 and 0) although they share a
  tap. Setup at SS stays open, as on main.
* The gate copies change the netlist after placement, and the equivalence
  checker cannot prove the result. With the project's job
  (the equivalence job in ``tools/``) on the netlist of trial i's tree step, written
  from ``4_1_cts.odb`` without taps, it ended INCONCLUSIVE (exit 2) with
  5,638 registers left without a partner, and the same again when the job
  allowed copied clock gates. The baseline's netlist of the same step
  passed (EQUIVALENT). The gate copies are the only logic that
  the trial adds besides buffers, so they are the likely cause, which was
  not shown. Sign-off's equivalence checks passed on the same layout (see
  above). The scan chains through the moved registers were not checked.
* Detailed routing, extraction, the routed repair with its later macro
  clocks and the project's clock check (``make clock-check``) were not run,
  so insertion and skew on extracted wires are unknown. On main, sign-off
  (signoff-05) read 388.4 ps, against 379.1 ps on i10's global routes.
* ``make clock-stage`` runs in the layout tool, since OpenROAD's detailed
  router stopped in pin access on its layout (tools/README.rst). The layers
  of the measured wires were not read back, only their routed lengths,
  which match the distances. On trial b the guides of three trunk nets were
  read. They carry the trunk rule and lie on M6 and M7 but for a few um on
  M2 to M5 near their pins.
