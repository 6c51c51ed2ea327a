head-loop-01: logic off the head loop's link read path
======================================================

signoff-05 missed setup by 27.4 ps on the head loop, between link macros 0
and 2 and from the head state macro to the link macros (design review G2).
route-26 put 359 to 423 ps of its worst paths into logic, against 145 to
151 ps of wire. On the placement of trial i10 (the layout of signoff-05) the
worst path from link macro 0's read data to its own read enable passes 17
logic stages and 6 repeaters: the word select, the end search, ``done``,
``go && done``, the forward compare, the context muxes, the close record
compares and the macro decode of the chosen cell, in that order.

What changed
------------

``pb_head_loop`` now builds each link macro's read enable and row as an
AND-OR of the candidate cells. The primary candidates are the stalled head
cell, the next cell, the next cells of the two link words (the walk, or a
forwarded head) and the known head from the head read stage. The secondary
candidates are the stalled next cell, the close records' next cells, the two
link words' next cells and the known next cell. Each candidate has its own
select and enable term, made of registers and four late conditions of the
end search (the packet ends inside the head cell, at its last chunk, inside
the next cell, or at the next cell's last chunk), and its own macro decode.
The row of macro m is the primary cell's low bits when the primary cell is
in m, else the secondary cell's, exactly as before, so that a macro's idle
address pins also keep their values.

The first version left the close record compares behind the 32-way select by
``stage3_queue``, and that became the worst path at placement (-26.6 ps from
``stage3_queue`` through the queue decode, a fanout of 27 and five AND
levels of the compare). The link stage's head and next cells are now
compared with the records of all 32 queues, and the two hit bits are then
selected by queue. This adds 128 nine-bit compares (synthesis: 99,107
cells against 97,168) and no register.

An RTL version that kept a copy of each stage's records in registers (76
flip-flops, no 32-way select at all) was simpler at the gates, but the
equivalence checker found no relation between the copies and the per-queue
records and ended INCONCLUSIVE after 1,148 s, even with the reset named. It
was not pursued.

Proof and function
------------------

``make equivalence-rtl`` against commit aecc4e8 (whose RTL is that of
7bb0565) ended EQUIVALENT (exit 0) for both versions, with the registers
left unpaired and ``scan_en`` held at 0, as the job in ``tools/`` sets it.

``make function`` on the final RTL (signoff's lock, design, bench, coverage
and mutants): bench 16 of 16 with 805.5 Gb/s sustained and a dequeue latency
of 6 cycles, coverage 99.2% of lines and 98.8% of branches, mutants 29 of 30
and 20 of 20 in control logic (the one survivor is the drop mode bit in
``pb_placement``, as before).

Results
-------

Placement figures come from ``make loop-report`` (the layout tool's timer on
the placed database, SS, ideal clocks, the flow's wire estimate), routed
figures from the flow's own extraction of the final layout with propagated
clocks. Stages are logic stages, with repeaters in parentheses.

======================== ============ ============ ============ ============
Worst path into the link  i10 (frozen  first        j1 (final    route-27
macros' read inputs (ps)  RTL)         version      RTL)         (final RTL,
                                       only)                     loop margin)
======================== ============ ============ ============ ============
link to link, placed      -68.3, 17    +4.8, 13     +18.9, 12    +73.9, 13
                          (6)          (5)          (3)          (4)
head state to link,       -41.6, 16    +1.0, 10     +29.1, 10    +81.9, 10
placed                    (5)          (6)          (3)          (1)
any start to link, placed -68.3        -26.6        +2.2         +61.4
any start to link, routed -30.5        not routed   -27.0        -11.0
whole design, routed      -30.5        not routed   -43.9        -25.6
======================== ============ ============ ============ ============

The restructure takes 4 to 6 stages off the loop and gains 87 ps link to
link at placement. The repair after placement then stops at zero slack, so
the paths end near zero at placement whatever their logic, and they lost
about 30 to 70 ps by the routed layout (j1). The flow now meets the link
macros' read inputs with 35 ps in hand in that repair (``LOOP_SETUP_MARGIN``
in ``flow/config.mk``, ``flow/loop_margin.tcl``), which gives +61.4 ps at
placement and -11.0 ps routed (route-27). The target of 30 ps at placement
is met with the margin, and not by the RTL alone (+2.2 ps).

On both routed layouts the worst paths are no longer the loop's but the
packer's placement (``port_control`` and ``packet_length`` to
``packet_pending``, ``packet_offset`` and ``control``) and the aligner's
``take_count``, which the layout of signoff-05 met. route-27 records them.

Placing the loop's gates between the link pairs was not tried again: the
records now feed 128 compares whose hits go through the queue select, so
the records and their compares stay together, and the loop's worst routed
paths start at registers (``stage2_queue``, ``stage3_next``), not at the
records.

What failed or went unchecked
-----------------------------

- The version with record copies in registers could not be proved, so its
  timing was measured at placement only.
- The stage counts are those of one worst path each; no full census of the
  loop's paths was made.
- Placement of the first version (+4.8 ps) used its own netlist; all other
  columns come from the final RTL.
