signoff-15: the whole sign-off run on commit cdbb492, release 1.3
=================================================================

From a clean clone of commit cdbb492 (an empty build folder),
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS with the flow of route-33's
trial f (scan chains in order by clock leaf, free hold buffers, SLVT back to
LVT after the last routed round), ran the sign-off command on every check,
then the own checks and the hand-off views. The sign-off command ended
**SIGNOFF PASS**, every own check passed, the views check passed, and
``make signoff`` exited 0. The run started at 14:44:53 UTC on
2026-12-23; the flow took about 50 minutes (a CI run went beside it for 15
of them), the sign-off command 132 minutes (its routing check ran for
7,899 s from its start), the own checks and the views about 11 minutes. The
tree, the global routes and the final layout are those of route-33's trial
f, figure for figure (their summaries are equal).

::

  SIGNOFF PASS packet_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_sustained_gbps=805.5 bench_dequeue_latency_cycles=6 synth_cells=96609
    die_area_um2=89668 core_area_um2=86915 cell_area_um2=18035 wire_length_um=2.6575e+06
    power_mw=221.08 period_ns=0.941 setup_slack_ns=0.003824 hold_slack_ns=0.0037

The flow
--------

Figures at SS on the flow's extraction (the route stage's log and the final
report):

=================================== ============
Figure                              cdbb492
=================================== ============
synthesis                           96,631 cells, 18,458 registers
scan order after the tree           steps between clock leaf nets 8,771 -> 2,833
hold buffers after the tree         3,839
setup, routed before repair (ps)    -37.4
late clock gates, round 1           2 moved up
setup after round 1 (ps)            +0.7
later macro clocks in round 2       9, one buffer each (16.3 to 19.0 ps)
setup after round 2 (ps)            +1.1 (no third round)
threshold recovery                  6,693 SLVT cells to LVT, SLVT 30.87% -> 26.00%
setup, final (ps)                   +0.8 (TNS 0)
hold at FF, final (ps)              +5.5
clock insertion, final (ps)         344.5
clock skew, final (ps)              59.9
cells                               137,127
hold buffer area                    3.30%
=================================== ============

The sign-off checks
-------------------

============ ======== =======================================================
Check        Verdict  Figure
============ ======== =======================================================
lock         pass     2 of 2
size         pass     96,141 cells, buffers and ties aside (195,000 planned)
structure    pass     7 of 7
placement    pass     4 of 4
design       pass     14 of 14
bench        pass     16 of 16; 805.5 Gb/s sustained, latency 6 cycles
coverage     pass     lines 99.162% (1,065 of 1,074), branches 98.832%
                      (423 of 428)
grid         pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6 (scan_en = 0)
rtl          pass     6 of 6
gatesim      pass     24 of 24
mutants      pass     30 of 30 caught, 20 of 20 in control logic
lvs          pass     no short, 0 of 141,111 nets open (metal traced to the
                      cells' pins; the kit has no LVS deck)
macros       pass     15 of 15
electrical   pass     slew 0.260 ns at most (limit 0.32), load 16.3 fF at
                      most (23.0), every port buffered
parasitics   pass     3 of 3
slack        pass     setup +3.8 ps at SS (column 6's bank 1 data macro's
                      ``wd_in[84]`` from ``u_packer.stage_data[980]``),
                      +139.7 ps at TT, +203.5 ps at FF; hold +21.1 ps at SS,
                      +12.4 ps at TT, +3.7 ps at FF (column 0's bank 0 slot
                      register ``data[127]`` into the scan input of bank 1's
                      ``data[103]``), in both modes
corners      pass     11 of 11
drc          pass     3 of 3; the deck ran 258 rules on 190 of 946 windows,
                      no judged marker
power        pass     221.1 mW, workload run at TT, 100% of pins annotated
ir           pass     VDD 1.22% (8.56 mV), VSS 1.23% (8.62 mV), limit 2%
routing      pass     0 violations, 0 opens, 0 shorts of 141,109 signal nets
exceptions   pass     3 of 3
clocks       pass     clock slew 50.8 ps at TT (limit 60); port registers
                      of clk 18.7 ps from their mean at SS (limit 47.05)
constrained  pass     19 of 19
sdc          pass     21 of 21
goals        pass     4 of 4
============ ======== =======================================================

The own checks
--------------

``make own-checks`` after the command (excerpts of the log):

::

  standard cells: 137297, 18035.0 um2
  utilization: 48.67% (target 48%, within 1.0 point)
  hold buffers: 8784, 595.7 um2, 3.30% of the standard-cell area (limit 10%)
  slvt cells: 35697 of 137297 standard cells, 26.00% (limit 28%, taps, fill and decap not counted)
  north pins: 2201 of 2201
  layout check passed
  clock pins 18425
  insertion 348.9 (limit 350)
  skew 60.8 (limit 80)
  port registers from their mean 16.3 (limit 47)
  pclk insertion 328.6 (limit 350)
  pclk skew 2.1 (limit 80)
  scan trace: 16 of 16 chains ok
  scan shift: 16 of 16 chains ok
  FOUR STATE CHECK PASSED

The standard cells cover 18,035.0 um2 (18,547.0 in release 1.2), the taps
462.7 um2 and the macros 23,799.6 um2 of the 86,914.5 um2 core.

The clock check (``scripts/clock_insertion.tcl`` on the sign-off command's
SS parasitics) gives, latest and earliest arrival with derates, in ps:

=========== ====== ============== ============== ==============
Group       Pins   Late min-max   Late mean      Early mean
=========== ====== ============== ============== ==============
port        2,193  307.6 - 336.6  320.3          273.0
macro       28     300.3 - 343.3  318.9          274.8
other       16,204 288.0 - 348.9  320.0          273.4
pclk flops  61     326.6 - 328.6  327.7          284.7
=========== ====== ============== ============== ==============

The insertion passes by 1.1 ps. Sign-off's extraction reads the latest pin
4.4 ps later than the flow's (344.5 ps there), and the flow's target for a
late gate is the limit less 5 ps.

The views
---------

``make views`` built the GDS, abstract, SS and FF timing models (one
session a corner, from the func SDC without ``set_driving_cell``), the
routed netlist, the three SPEF files and one stand-alone SDC per mode, and
its check passed:

::

  SS model: insertion 246.1 to 315.2 ps, latest clock to output 531.2 ps, 1158 outputs and 1133 inputs timed
  FF model: insertion 177.9 to 229.7 ps, latest clock to output 314.2 ps, 1158 outputs and 1133 inputs timed
  views check passed

In mode func the stand-alone SDC takes
``u_store.g_column[4].u_column.g_bank[0].u_bank.g_entry[0].data[26]`` as
the reference register of ``clk`` and ``u_apb_bridge.apb_pslverr`` for
``pclk``; in mode shift ``u_unpacker.u_dequeue_port.u_fifo.entries[15]``.

What it closes
--------------

The layout comes back within the utilization band on the frozen outline
(48.67%, from 49.25%) with every other target met, and ``make signoff``
exits 0 with ``signoff/pending`` empty. The README declares commit cdbb492
release 1.3.
