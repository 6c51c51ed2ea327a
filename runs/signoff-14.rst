signoff-14: the whole sign-off run on commit bf24a95, release 1.2
=================================================================

From a clean clone of commit bf24a95 (an empty build folder),
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS with the flow of route-32's
trial c (clock gates moved up the tree in the routed rounds), ran the
sign-off command on every check, then the own checks and the hand-off
views. The sign-off command ended **SIGNOFF PASS**. ``make signoff`` then
exited with status 2, because the own layout check failed on utilization
(49.25% against 48% within one point); every other own check and the views
check passed. Synthesis and the flow took 40 minutes (06:30 to 07:10 UTC on
2026-12-23), the sign-off command 122 minutes (its routing check alone
ran for 7,329 s from the start), the own checks and the views 19 minutes.
The global routes and the final layout are those of route-32, figure for
figure (the final summaries are equal).

::

  SIGNOFF PASS packet_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_sustained_gbps=805.5 bench_dequeue_latency_cycles=6 synth_cells=96609
    die_area_um2=89668 core_area_um2=86915 cell_area_um2=18547 wire_length_um=2.6902e+06
    power_mw=223.28 period_ns=0.941 setup_slack_ns=0.008533 hold_slack_ns=0.002775
    timed_endpoints=81952 exceptions=12 excepted_endpoints=1808 max_delays_ns=10.941

The flow
--------

Figures at SS on the flow's extraction (the final report):

=================================== ============
Figure                              bf24a95
=================================== ============
synthesis                           96,631 cells, 18,458 registers
setup, routed before repair (ps)    -38.1
late clock gates, round 1           5 moved up, 1 buffer removed
setup after round 1 (ps)            -0.7
later macro clocks in round 2       8, one buffer each (16.1 to 19.6 ps)
setup after round 2 (ps)            -0.1
setup after round 3 (ps)            +4.3 (one more macro clock buffer)
setup, final (ps)                   +3.0 (TNS 0)
hold at FF, final (ps)              +5.1
clock insertion, final (ps)         345.0
clock skew, final (ps)              54.3
cells                               142,966
hold buffer area                    6.13%
SLVT cells                          26.87%
=================================== ============

The sign-off checks
-------------------

============ ======== =======================================================
Check        Verdict  Figure
============ ======== =======================================================
lock         pass     2 of 2
size         pass     96,141 cells, buffers and ties aside (195,000 planned)
structure    pass     7 of 7; one listed latch, 24 listed unread inputs
placement    pass     4 of 4
design       pass     14 of 14
bench        pass     16 of 16; 805.5 Gb/s sustained, latency 6 cycles
coverage     pass     lines 99.162% (1,065 of 1,074), branches 98.832%
                      (423 of 428)
grid         pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6 (scan_en = 0, scan outputs not compared)
rtl          pass     6 of 6
gatesim      pass     24 of 24
mutants      pass     30 of 30 caught, 20 of 20 in control logic
lvs          pass     no short, 0 of 146,950 nets open (metal traced to the
                      cells' pins; the kit has no LVS deck)
macros       pass     15 of 15
electrical   pass     slew 0.263 ns at most (limit 0.32), load 16.1 fF at
                      most (23.0), every port buffered
parasitics   pass     3 of 3
slack        pass     setup +8.5 ps at SS (column 2's bank 0 data macro's
                      ``wd_in[118]`` from ``u_packer.u_placement.
                      control[107]``), +123.6 ps at TT, +176.2 ps at FF;
                      hold +20.0 ps at SS, +11.7 ps at TT, +2.8 ps at FF
                      (column 3's bank 1 slot register ``data[6]`` into the
                      scan input of bank 0's ``data[87]``), in both modes
corners      pass     11 of 11
drc          pass     3 of 3; the deck ran 258 rules on 190 of 946 windows,
                      no judged marker
power        pass     223.3 mW, workload run at TT, 100% of pins annotated
ir           pass     VDD 1.22% (8.56 mV), VSS 1.38% (9.69 mV), limit 2%
routing      pass     0 violations, 0 opens, 0 shorts of 146,948 signal nets
exceptions   pass     3 of 3
clocks       pass     clock slew 54.4 ps at TT (limit 60); port registers
                      of clk 13.6 ps from their mean at SS (limit 47.05)
constrained  pass     19 of 19
sdc          pass     21 of 21
goals        pass     4 of 4
============ ======== =======================================================

The routing check runs the router's checker over the die in strips; its
help says that a bare run of that checker also marks false places at its
tiles' edges and that those are left out. The raw reports of its first
tiling (``build/signoff/routing/tile17*.rpt``) held over 600 markers, it
then ran a second tiling (``tile21*``), and its verdict is 0 violations.
Before the verdict was known, a probe by hand ran OpenROAD's checker on the
die's west strip on a grid of 2.16 um: after the nine nets of that strip's
first-tiling markers were routed again, all of its 26 markers lay on
vertical lines 15.12 um apart, its own tile edges. A repair stage built
from that probe was not needed and is not in the flow.

The hold slack at FF, +2.8 ps, is the thinnest since release 1.0: the
register that launches it sits behind one of the five gates that the late
clock gate step moved up the tree, so its clock comes earlier than before
(the flow read +5.1 ps, with 5 ps of margin in its hold repair).

The own checks
--------------

``make own-checks`` after the command (excerpts of the log):

::

  utilization: 49.25% (target 48%, within 1.0 point)
  LAYOUT CHECK FAILED: utilization 49.25% lies outside 47.0 to 49.0%
  hold buffers: 14883, 1135.8 um2, 6.12% of the standard-cell area (limit 10%)
  slvt cells: 38408 of 143136 standard cells, 26.83% (limit 28%, taps, fill and decap not counted)
  north pins: 2201 of 2201
  layout check: 1 failures
  clock pins 18425
  insertion 349.6 (limit 350)
  skew 58.4 (limit 80)
  port registers from their mean 15.3 (limit 47)
  pclk insertion 324.5 (limit 350)
  pclk skew 8.1 (limit 80)
  scan trace: 16 of 16 chains ok
  scan shift: 16 of 16 chains ok
  FOUR STATE CHECK PASSED

The standard cells cover 18,547.0 um2 (18,250 in release 1.1), the taps
462.7 um2 and the macros 23,799.6 um2 of the 86,914.5 um2 core. The outline
was frozen at RTL freeze for 48%; the RTL of F5 and F6 (96,631 cells in
synthesis against 95,216) and the hold buffers (6.12% of the cell area
against 5.63%) took the layout 1.25 points over it. The miss stands in
``signoff/pending``. No attempt to recover the area has been made.

The clock check (``scripts/clock_insertion.tcl`` on the sign-off command's
SS parasitics) gives, latest and earliest arrival with derates, in ps:

=========== ====== ============== ============== ==============
Group       Pins   Late min-max   Late mean      Early mean
=========== ====== ============== ============== ==============
port        2,193  307.7 - 335.5  320.1          272.7
macro       28     303.8 - 348.2  319.3          274.9
other       16,204 291.3 - 349.6  321.6          274.7
pclk flops  61     316.5 - 324.5  321.7          279.0
=========== ====== ============== ============== ==============

The insertion passes by 0.4 ps. Sign-off's extraction reads the latest
pins about 4.6 ps later than the flow's (345.0 ps there), and the flow's
target for a late gate is the limit less 5 ps, so the margin is the
flow's choice and not a property of the tree.

The views
---------

``make views`` built the GDS, abstract, SS and FF timing models (one
session a corner, from the func SDC without ``set_driving_cell``), the
routed netlist, the three SPEF files and one stand-alone SDC per mode, and
its check passed:

::

  SS model: insertion 247.8 to 315.0 ps, latest clock to output 518.1 ps, 1158 outputs and 1133 inputs timed
  FF model: insertion 179.2 to 229.4 ps, latest clock to output 310.3 ps, 1158 outputs and 1133 inputs timed
  views check passed

In mode func the stand-alone SDC takes ``u_packer.u_port.skid_data[791]``
as the reference register of ``clk`` and ``u_apb_bridge.apb_prdata[14]``
for ``pclk``; in mode shift ``u_registers.drops[325]``.

What it closes
--------------

The RTL of F5 and F6 and the clock sinks of J1 are laid out and signed off:
the sign-off command passes every check, and the project's clock check
passes with all 28 macro clock pins and the 61 ``pclk`` flops. The README
declares commit bf24a95 release 1.2, with the utilization miss open.
