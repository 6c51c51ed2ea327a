signoff-01: the first whole sign-off run, on route-08
=====================================================

The layout is route-08, built from commit d992a1f (density 0.45, the outline
before the freeze, 435.29 by 217.64 um). Its detailed routing ended with 401
violations, and the flow's final report refused to extract it (RCX-0577), so
the flow wrote its final DEF and netlist but no parasitics. The GDS was
merged from that final DEF with the flow's own GDS step (``do-gds``), and the
sign-off command extracted the layout itself.

A first run at ``-j 2`` was stopped after two hours. It had reached 22
checks, with the same findings as below, but DRC had done 28 of its 194
windows in 90 minutes. The recorded run is the second, at ``-j 6`` with
``--record``, with ``signoff/pending`` listing the failures that the first
had shown.

Sign-off checks
---------------

The run took 1 h 35 min at ``-j 6``, and its largest process used 23 GB.
Its last line:

::

  SIGNOFF FAIL packet_buffer (not signed off): 21 passed; failed: clocks;
  open: routing, ir, drc, lvs, slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass
design       pass     14 of 14
bench        pass     14 of 14, 805.5 Gb/s, latency 6 cycles
coverage     pass
mutants      pass
gatesim      pass     20 of 20
size         pass     97,146 cells
equiv        pass
rtl          pass
structure    pass     one listed latch, 24 listed unread inputs
crossings    pass     6 of 6
placement    pass
macros       pass
grid         pass
routing      open     21 of 25 items fail, the violations route-08 leaves
antenna      N/A      the kit has no antenna rules
power        pass     210.7 mW
ir           open     7.53% on VDD, 3.86% on VSS
drc          open     441 M6.W.2, 4 M6.S.2, 3 V6.S.1-2-3
lvs          open     96 shorts
corners      pass
parasitics   pass
slack        open     setup -22.7 ps (func, SS), hold -6.6 ps (func, FF),
                      hold -111 ps (shift, SS)
clocks       fail     clock slew 113.5 ps at TT against 60 ps, 44 pins
electrical   open     317 slew pins at SS, worst 0.483 ns against 0.32 ns
sdc          pass     21 of 21
constrained  pass     19 of 19
exceptions   pass     3 of 3
goals        pass     805.5 Gb/s, 6 cycles
record       N/A      15 figures written to runs/signoff.csv
============ ======== =======================================================

``clocks`` was not yet in ``signoff/pending`` when the run started, so it
counts as a failure. It is listed now. ``runs/signoff.csv`` is written by the
sign-off command's ``--record`` from this run.

The DRC count has a cause beside the routing. The 441 M6.W.2 markers (M6
taller than 0.64 um) lie along the M8 straps of the data macros' grid, whose
0.8 um width the M5-to-M8 via stacks appear to carry down into their M6
pads. That is a grid fault, not a routing one, and the same grid is in the
flow at HEAD.

Failures and their causes
-------------------------

Routing, DRC and LVS fail on the same thing, the violations that detailed
routing left, 96 of which are shorts between nets. Most lie at the pin edge
of the inner east link macro, whose abstract puts its M4 supply stripes
0.048 um behind signal pins that stand every 0.144 um, so a wire ending on a
pin next to a stripe breaks the end-of-line keep-out against it
(runs/route-10.rst).

Setup misses by 22.7 ps on three endpoints at SS, far less than the -131.9 ps
that the flow read on its global routes:

::

  fail setup/func/SS: -0.022676 ns (at least 0),
    u_packer.u_placement.control[107]$_DFF_P_/QN to
    u_store.g_column[1].u_column.g_bank[0].u_bank.u_ram.u_macro/wd_in[2];
    3 of 39818 endpoints miss, by 0.04505 ns in all

Hold in the shift mode fails on the register request crossing. In the
mission mode it has a maximum delay and no hold check, but the shift mode
drives ``clk`` and ``pclk`` from one tester clock, so the path counts from
the pclk tree (about 125 ps) to the clk tree (about 300 ps):

::

  fail hold/shift/SS: -0.11101 ns (at least 0),
    u_apb_bridge.register_request$_DFFE_PP_/QN to
    u_registers.u_request_sync.stage1$_DFF_P_/D; 30 of 39816 endpoints miss

The flow repairs hold against the mission-mode constraints only, so these
paths, and the APB read data outputs in the shift mode, got no repair.

The slew misses are on scan-enable pins (worst 0.483 ns at
``u_unpacker.u_aligner.plan_chunk_valid[2]$_SDFF_PP0_/SE`` against 0.32 ns).
``scan_en`` is held by case analysis in the mission-mode constraints, so
the flow's repair treats its tree as constant.

The IR drop is local to the state macros:

::

  fail drop/VDD: 7.5316 % (at most 2), 52.7 mV at u_packer.u_tail.u_state_ram.u_macro
  fail drop/VSS: 3.859 % (at most 2), 27 mV at u_unpacker.u_head_loop.u_head_state.u_macro

The link macros see 6 mV and the standard cells at most 5 mV, on 211 mW in
all, so the weak point is the path from the M9 straps down through the
macro grid to the two state macros, which are 6.08 by 16.8 um and meet only
a few straps of each supply. Which part of that path drops the most has not
been traced yet.

Own checks
----------

The project's own checks ran on the final DEF and netlist of route-08:

============================ ============================================== ========
Check                        Result                                         Verdict
============================ ============================================== ========
scan shift (16 chains)       1,153 to 1,154 flops a chain, every bit right  pass
four-state after reset       no unknown control output                      pass
utilization                  45.4% (outline before the freeze)              fail
hold buffers                 4.76% of the standard-cell area                pass
SLVT share                   17.89% of the standard cells                   pass
north pins                   2,201 in order                                 pass
clock insertion at SS        368.7 ps against 350 ps                        fail
clock skew at SS             90.9 ps against 80 ps                          fail
port registers off the mean  18.0 ps against 47 ps                          pass
============================ ============================================== ========

The clock figures used the SS parasitics that the sign-off command
extracted, since the flow wrote none. Each of these checks failed on its bad
inputs (``make own-checks-bad``: swapped and cut chains, a bypassed lockup
latch, an open reset and an open output for the netlist checks, the small
bad layout and 80 ps of extra clock latency for the layout and clock checks).

SS insertion-delay report (``scripts/clock_insertion.tcl``):

::

  group     count      min     mean      max  from_mean
  port       2193    293.0    307.0    325.0       18.0
  macro        22    303.0    319.7    334.9       16.7
  other     16204    277.9    311.9    368.7       56.8

  clock pins 18419
  spread between group means 12.7
  insertion 368.7 (limit 350)
  skew 90.9 (limit 80)
  port registers from their mean 18.0 (limit 47)
