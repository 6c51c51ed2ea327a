route-31: the layout of the new RTL, and a third routed repair round
===================================================================

The packer's choice of a new cell's half and the registers' error flag
without reset (commits f137d7f and 1c21aec) changed the netlist, so the
layout was rebuilt from synthesis with the flow of commit 02b0149 (four
threads), which counts every macro clock pin. Synthesis gave 96,631 cells
and 18,458 registers (95,216 and 18,458 for release 1.1), with an estimate
of -241.6 ps against -336.6 ps. The outline, floorplan and settings did not
change.

Trial a: the flow as it was
---------------------------

Setup at SS on the flow's own figures went from -130.2 ps after placement
to -66.5 ps after the clock tree, -1.9 ps on the global routes and -65.5 ps
on the routed layout. The first routed repair round took it to -29.5 ps,
the later macro clocks and the second round to -15.7 ps, and the final
extraction read -18.2 ps on two endpoints (TNS -18.6 ps). The worst path ran
from the packer's ``stage_data[862]`` into ``g_entry[1].data[94]``, a slot
register of column 6's bank 0 data bank, whose clock came 51.7 ps before the
launcher's. The paths that this register launches had 495.5 ps in hand. The
register clock step of the second round had found no failing register, since
every failing endpoint was then a macro, and this path came out of the
second round's own repair.

Trial b: a third round
----------------------

A third repair round, run only when setup still fails after the second,
starts like the second with later clocks at the macros and at the registers
that miss setup. It gave the slot register one buffer (18.3 ps) and four
macros one buffer each (14.3 to 17.1 ps for asks of 1.5 to 9.7 ps), and
took setup to +1.2 ps. The final extraction read -0.2 ps on one endpoint:
column 0's bank 0 write data ``wd_in[107]`` from ``control[106]``, whose
path carries three hold buffers (124 ps), one of them added in the third
round behind that macro's later clock.

Sign-off's slack and electrical checks (``signoff run --only
slack,electrical``, four jobs) on the GDS of trial b:

::

  PASS  slack        36 of 36 items passed
  figures: setup_slack_ns=0.006891 hold_slack_ns=0.006209
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst max_length38548/A 0.3258 ns (at most 0.32),
        u_store.g_column[7].u_column.g_bank[0].u_bank.g_entry[1].data[110]$_DFF_P_/SE 0.3235 ns

The five pins are on one net of the scan enable tree, driven by a
``BUFx2_ASAP7_75t_R`` with 32.6 fF of load. Both modes hold ``scan_en``
constant, and the layout tool's timer carries no slew on a constant net, so
the routed rounds' design repair left the tree alone and the flow's summary
read 184.8 ps for it. With the case analysis lifted the same timer reads
333.1 ps on that net. The tree had last been repaired on the global routes.

Trial c: the third round without later macro clocks
---------------------------------------------------

To see what the macro buffers of the third round cost, trial c gave only
the registers later clocks in that round: +1.9 ps after the round, +1.4 ps
on the final extraction (TNS 0), hold +6.9 ps at FF, 140,896 cells. It was
not taken further, because sign-off had read trial b's timing with 6.9 ps of
setup in hand and both trials share the scan enable fault.

Fix
---

Commit 1236a72 runs the third round as in trial b and sources
``flow/scan_enable.tcl`` in every routed round after the design repair, so
that the tree is repaired with its case analysis lifted on extracted wires.
The stage summaries read the scan enable slews the same way. Trial d is that
flow, run on the global routes of trial a and again, figure for figure, as
the layout of the whole run signoff-12. With the tree repaired in each
round, the first round reached -21.0 ps and the second +3.6 ps, so no third
round ran.

=================================== ========= ========= ========= =========
Figure (flow, SS)                   a         b         c         d
=================================== ========= ========= ========= =========
setup after round 1 (ps)            -29.5     -29.5     -29.5     -21.0
setup after round 2 (ps)            -15.7     -15.7     -15.7     +3.6
setup after round 3 (ps)            -         +1.2      +1.9      -
setup, final (ps)                   -18.2     -0.2      +1.4      +2.7
setup TNS, final (ps)               -18.6     -0.2      0.0       0.0
hold at FF, final (ps)              +4.7      +5.9      +6.9      +7.1
clock insertion, final (ps)         342.1     342.1     342.1     342.3
clock skew, final (ps)              59.4      59.4      59.4      59.6
scan enable slew, lifted (ps)       -         -         -         257.4
cells                               140,766   141,284   140,896   140,797
hold buffer area                    5.51%     5.66%     5.55%     5.50%
SLVT cells                          25.80%    25.73%    25.77%    25.82%
=================================== ========= ========= ========= =========

The clock figures count 28 macro clock pins. In trial d the macros' late
arrivals at SS run from 300.4 to 342.3 ps, the port registers' from 285.2
to 317.4 ps and the other flops' from 282.7 to 335.8 ps.
