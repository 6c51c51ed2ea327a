route-33: cell area on the frozen outline
=========================================

Release 1.2 (signoff-14, commit bf24a95) came out at 49.25% utilization on
the frozen outline, against the 48% it was sized for and the 47 to 49% that
the own layout check allows. About 220 um2 of standard cells had to go for
49%. This record takes the area apart, and keeps the trials that followed.
All trials ran with four threads, on the synthesis of commit bf24a95
(96,631 cells, 14,787 um2 after the floorplan's buffer removal).

Where the area went
-------------------

Cell area by stage on release 1.2's own layout (flow databases of
signoff-14), by the name prefix that each step gives its cells:

================================ ======= ======= ======= ======= =======
um2                              placed  tree    global  routed  share
                                                 routes          (final)
================================ ======= ======= ======= ======= =======
synthesis cells (resized)        14,364  14,655  14,565  14,566  78.5%
repair buffers (placement)        1,565   1,562   1,721   1,721   9.3%
hold buffers                          0     684   1,032   1,136   6.1%
rebuilt logic                       145     294     559     559   3.0%
long-wire repeaters                 268     272     337     338   1.8%
slew and load buffers, ports        191     195     220     224   1.2%
================================ ======= ======= ======= ======= =======

The clock tree's buffers count among the synthesis cells' row by name; the
scan flops alone are 6,757 um2. Of the 14,883 hold buffers, 6,519 stood
before a register's data input, 4,846 before a scan input and 909 before a
data macro's write data. A scan input behind a hold buffer was almost
always fed from a register on another leaf net of the clock tree: of 9,635
chain steps within one leaf net one had a hold buffer, of 8,780 steps
between leaf nets 2,702 had. The chains were stitched by place after global
placement, before the tree existed, and passed from one leaf net to another
at about every other flop. 12,318 of the hold buffers were BUFx2 or BUFx4,
2,565 HB1xp67 to HB3xp67 and none HB4xp67: the route stages took the
platform's list of cells not to use, which bars every cell with a
fractional drive and so the hold buffers HB1xp67 to HB4xp67 as well. At FF
their delay per area is 1.1 to 1.7 times that of BUFx2 (HB4xp67 35.2 ps for
0.102 um2, BUFx2 14.4 ps for 0.073 um2, rising, at the second slew and the least load of the
Liberty tables).

Trials
------

Trials a to c changed the placement or the repair before routing; trials d
to f start from release 1.2's own placement, which the flow rebuilds
unchanged since its scripts did not change.

a. A lower price of area against period in the timed global placement (a
   setting of the layout tool): its buffering took 2,203 um2 in place of
   2,288, and after the placement repair the cells were 15,721 um2 against
   15,735. Stopped after placement: 14 um2 is no cure.
b. ``repair_timing -recover_power 100 -setup_margin 10`` on the global
   routes, before detailed routing: the tool took the recovery back, since
   setup stood at +1.5 ps, under the margin, and no path had slack to give.
   Stopped in detailed routing.
c. A setting of the layout tool that gives slack beyond the target to area
   and power, in placement and repair: 27 um2 more after the placement
   repair, and 18,294 um2 on the global routes (a different placement and
   tree, so not comparable cell for cell) with 29.1% SLVT. Stopped in
   detailed routing.
d. Scan chains put in order by clock leaf after the tree
   (``flow/scan_order.tcl``): steps between leaf nets 8,771 -> 2,833, hold
   buffers after the tree 8,592 -> 7,078 (before scan inputs 2,193 -> 745),
   cells 18,280 um2 on the routed layout. The repair before routing then
   closed setup on the global routes (+11.2 ps against +1.5) and took the
   SLVT share to 30.4%.
e. d, and the hold buffers HB1xp67 to HB4xp67 freed from the clock tree on:
   hold buffers after the tree 3,839, on the routed layout 8,784 (3.30% of
   the cell area; 8,586 of them HB1xp67 to HB4xp67), cells 18,028 um2; SLVT
   30.9%.
f. e, and SLVT cells with at least 30 ps of setup slack at their outputs
   back to LVT after the last routed round, until SLVT is 26% of the cells
   (``flow/vt_recovery.tcl``): 6,693 cells swapped, 7 of those tried taken
   back, no wire changed.

Figures at SS (setup, insertion, skew) and FF (hold) on the flow's own
summaries:

=========================== ========= ========= ========= =========
Figure                      release   trial d   trial e   trial f
                            1.2
=========================== ========= ========= ========= =========
cell area, tree (um2)       17,656    17,520    17,275    17,275
cell area, global (um2)     18,428    18,247    17,933    17,933
cell area, final (um2)      18,540    18,280    18,028    18,028
hold buffers, final         14,883    10,192    8,784     8,784
hold buffer area            6.13%     4.37%     3.30%     3.30%
SLVT, final                 26.87%    30.28%    30.91%    26.03%
setup, final (ps)           +3.0      +1.7      +0.6      +0.8
hold at FF, final (ps)      +5.1      +6.1      +5.5      +5.5
insertion (ps)              345.0     344.1     344.5     344.5
skew (ps)                   54.3      61.1      59.9      59.9
=========================== ========= ========= ========= =========

On trial f's final layout ``make layout-check`` passes: standard cells
18,035.0 um2, utilization 48.67%, hold buffers 3.30%, SLVT 26.00%. Trial f
is the flow of the next whole run.

On trial f's layout the sign-off command's slack and electrical checks
(``signoff run --only slack,electrical``) passed, with setup +3.8 ps and
hold +3.7 ps, and ``make clock-check`` on that run's SS parasitics passed:
insertion 348.9 ps (limit 350), skew 60.8 ps, port registers 16.3 ps from
their mean, ``pclk`` flops 328.6 ps and 2.1 ps of skew.
