signoff-10: the whole sign-off run on commit ee3315c, release 1.1
=================================================================

From a clean clone of commit ee3315c (an empty build folder),
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL, built the layout to GDS with the flow of route-30
(5 ps of setup kept in hand in the second repair round on the routed
layout), ran the sign-off command on every check, then the own checks and
the hand-off views. It ended with exit status 0 and **SIGNOFF PASS**.
Synthesis and the flow took 17 minutes (07:16 to 07:33 UTC on
2026-12-22), the sign-off command 59 minutes, the own checks and the views
9 minutes. The layout is that of route-30's trial s5, figure for figure.

::

  SIGNOFF PASS packet_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_sustained_gbps=805.5 bench_dequeue_latency_cycles=6 synth_cells=95194
    die_area_um2=89668 core_area_um2=86915 cell_area_um2=18250 wire_length_um=2.7147e+06
    power_mw=218.87 period_ns=0.941 setup_slack_ns=0.004388 hold_slack_ns=0.005429
    timed_endpoints=81952 exceptions=12 excepted_endpoints=1808 max_delays_ns=10.941

The flow
--------

Figures at SS on the flow's extraction (the final report):

=================================== ============
Figure                              ee3315c
=================================== ============
synthesis                           95,216 cells, 18,458 registers
setup at placement (ps)             -32.2
setup after the clock tree (ps)     +0.4
setup, global routes (ps)           +16.9
setup, routed before repair (ps)    -16.1
setup after round 1 (ps)            +0.6
later macro clocks in round 2       6, one buffer each (14.7 to 19.7 ps)
setup after round 2 (ps)            +5.5
setup, final (ps)                   +4.0 (TNS 0)
hold at FF, final (ps)              +5.9
clock insertion, final (ps)         335.7
clock skew, final (ps)              59.8
cells                               138,863
hold buffer area                    5.63%
SLVT cells                          26.82%
=================================== ============

The sign-off checks
-------------------

============ ======== =======================================================
Check        Verdict  Figure
============ ======== =======================================================
lock         pass     2 of 2
size         pass     94,736 cells, buffers and ties aside (195,000 planned)
structure    pass     7 of 7; one listed latch, 24 listed unread inputs
placement    pass     4 of 4
design       pass     14 of 14
bench        pass     16 of 16; 805.5 Gb/s sustained, latency 6 cycles
coverage     pass     lines 99.165% (1,069 of 1,078), branches 98.84%
                      (426 of 431)
grid         pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6 (scan_en = 0, scan outputs not compared)
rtl          pass     6 of 6
gatesim      pass     24 of 24
mutants      pass     30 of 30 caught, 20 of 20 in control logic
lvs          pass     no short, 0 of 142,898 nets open (metal traced to the
                      cells' pins; the kit has no LVS deck)
macros       pass     15 of 15
electrical   pass     slew 0.287 ns at most (limit 0.32), load 15.8 fF at
                      most (23.0), every port buffered
parasitics   pass     3 of 3
slack        pass     setup +4.4 ps at SS (column 6's bank 1 data macro's
                      ``wd_in[65]`` from ``u_packer.stage_data[961]``),
                      +134.7 ps at TT, +190.1 ps at FF; hold +20.2 ps at
                      SS, +11.7 ps at TT, +5.4 ps at FF, in both modes
corners      pass     11 of 11
drc          pass     3 of 3; the deck ran 258 rules on 190 of 946 windows,
                      no judged marker
power        pass     218.9 mW, workload run at TT, 100% of pins annotated
ir           pass     VDD 1.22% (8.56 mV), VSS 1.23% (8.62 mV), limit 2%
routing      pass     0 violations, 0 opens, 0 shorts of 142,896 nets
exceptions   pass     3 of 3
clocks       pass     clock slew 50.1 ps at TT (limit 60); port registers
                      of clk 29.6 ps from their mean at SS (limit 47.05)
constrained  pass     19 of 19
sdc          pass     21 of 21
goals        pass     4 of 4
============ ======== =======================================================

The own checks
--------------

``make own-checks`` after the command (excerpts of the log):

::

  utilization: 48.91% (target 48%, within 1.0 point)
  hold buffers: 12735, 1027.1 um2, 5.63% of the standard-cell area (limit 10%)
  slvt cells: 37245 of 139033 standard cells, 26.79% (limit 28%, taps, fill and decap not counted)
  north pins: 2201 of 2201
  layout check passed
  clock pins 18419
  insertion 339.9 (limit 350)
  skew 57.0 (limit 80)
  port registers from their mean 19.0 (limit 47)
  scan trace: 16 of 16 chains ok
  scan shift: 16 of 16 chains ok
  FOUR STATE CHECK PASSED

The clock check (``scripts/clock_insertion.tcl`` on the sign-off command's
SS parasitics) gives, latest and earliest arrival with derates, in ps:

=========== ====== ============== ============== ==============
Group       Pins   Late min-max   Late mean      Early mean
=========== ====== ============== ============== ==============
port        2,193  284.7 - 319.5  300.5          255.5
macro       22     294.6 - 326.3  307.4          265.9
other       16,204 282.9 - 339.9  302.1          257.9
pclk flops  61     302.0 - 303.5  302.8          262.3
=========== ====== ============== ============== ==============

The views
---------

``make views`` built the GDS, abstract, SS and FF timing models (one
session a corner, from the func SDC without ``set_driving_cell``), the
routed netlist, the three SPEF files and one stand-alone SDC per mode, and
its check passed:

::

  SS model: insertion 239.3 to 306.1 ps, latest clock to output 514.8 ps, 1158 outputs and 1133 inputs timed
  FF model: insertion 163.6 to 219.2 ps, latest clock to output 313.7 ps, 1158 outputs and 1133 inputs timed
  views check passed

In mode func the stand-alone SDC takes ``u_unpacker.g_column[5].
u_column.g_level[2].level_register[93]`` as the reference register of
``clk`` and ``u_apb_bridge.register_address[8]`` for ``pclk``; in mode
shift ``u_unpacker.u_head_loop.closed_next[413]``.

What it closes
--------------

Setup at SS, the last miss of signoff-05 to signoff-09, passes with
4.4 ps in hand, and the project's clock check passes its insertion limit
(339.9 ps against 350 ps) on the whole run's parasitics, so the
``clock_insertion`` row leaves ``signoff/pending`` and design review row
H4 is closed. The README declares commit ee3315c release 1.1.
