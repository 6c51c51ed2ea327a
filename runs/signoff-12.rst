signoff-12 and signoff-13: whole runs of the new RTL, stopped
==============================================================

signoff-12
----------

From a clean clone of commit 520119d, ``make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record FLOW_THREADS=4`` synthesized the RTL (96,631 cells,
18,458 registers) and built the layout of route-31's trial d (setup +2.7 ps
at SS and hold +7.1 ps at FF on the flow's extraction, 140,797 cells, clock
insertion 342.3 ps and skew 59.6 ps over 18,425 clock pins). The sign-off
command then ran from 02:40 to 03:59 UTC on 2026-12-23, when it was stopped
with six checks unfinished (routing, exceptions, clocks, constrained, sdc
and goals, the constraint audits that take longest), because a second whole
run had started beside it and the machine ran out of memory. The own checks,
the views and ``--record`` did not run, so runs/signoff.csv keeps the
figures of signoff-10.

::

  PASS  lock, size (96,141 cells of 195,000), design, structure, bench (16 of 16),
        placement, coverage, grid, equiv, mutants, rtl, gatesim, lvs, macros,
        drc (190 of 946 windows), electrical (13 of 13), parasitics,
        slack (36 of 36), corners, power, ir
  FAIL  crossings    5 of 6 items passed
        fail synchroniser/u_apb_bridge.register_request: u_registers.register_acknowledge
        to u_apb_bridge.u_acknowledge_sync.stage1: stage 1 of 2 must feed one flip-flop
        of its own clock and nothing else, and feeds scan_lockup_0,
        u_apb_bridge.u_acknowledge_sync.sync_out

On this placement the APB flop furthest east, which the scan stitching puts
last before chain 0's lockup latch, was the acknowledge synchronizer's first
stage. Commit dc3654d keeps a first stage from ending chain 0's APB flops,
as it already did for the end of every chain.

signoff-13
----------

From a clean clone of commit dc3654d, the same command built a new layout,
since the changed chain order moves the placement. The flow ended with
setup -0.0 ps at SS (TNS -0.0 ps) and hold +5.1 ps at FF on its own
extraction after two routed rounds (-0.8 ps after the first, +0.5 ps after
the second, so no third round ran), 142,421 cells, and **clock insertion
356.3 ps** with 59.8 ps of skew on the flow's figures, over the 350 ps
limit. The sign-off command passed lock, size, design, structure, bench,
placement, coverage, grid, crossings (6 of 6), equiv, rtl, mutants and
gatesim before the out-of-memory killer ended it at 03:58, with signoff-12
still running beside it. A second start of ``make signoff`` in the same
clone, which kept the layout, was stopped after a few minutes at the end of
the session. Neither run has a verdict, and neither layout is signed off.

Open
----

- A whole run of main to its end. The next one must run alone: the two
  sign-off commands together took all 47 GB.
- The insertion of 356.3 ps on the layout of dc3654d (flow figure), which
  the clock check on sign-off's parasitics must settle.
- Setup on the layout of dc3654d reads -0.0 ps on the flow's extraction;
  sign-off's slack check did not reach it.
