Integration notes
=================

``packet_buffer`` is one flat hard block of the switch chip, one instance per
800GbE port. It is delivered as a routed layout with its abstract, timing
model and netlist. The ports and their behaviour are specified in "Packet
buffer interface", and the design itself in "Packet buffer plan".

Pins
----

The outline is fixed at RTL freeze as a 2:1 rectangle of 423.48 by
211.74 um, with its long side north. All 2,201 ingress, egress and
scheduler pins stand on the north edge on M5 and M7, in the order of the
neighbouring ingress and egress pipelines, so that their port registers
line up without crossing wires.

===================== =========================================================
North edge, from west Pins
===================== =========================================================
chunk groups 0 to 3   for chunk c: ``ingress_data[128c+127:128c]``,
                      ``ingress_chunk_valid[c]``, ``ingress_start[c]``,
                      ``ingress_end[c]``, ``ingress_bytes[4c+3:4c]``, then the
                      same ``egress_*`` fields of chunk c
center                ``ingress_valid``, ``ingress_queue``, ``ingress_ready``,
                      ``egress_valid``, ``egress_queue``, the ``scheduler_*``
                      pins and ``clk``
chunk groups 4 to 7   as groups 0 to 3
===================== =========================================================

The west edge holds ``pclk``, ``presetn``, the APB bus, ``rst_n``,
``scan_en``, ``scan_in`` and ``scan_out``. The LEF abstract gives the exact
pin positions, and its order is the one the neighbours must follow. The block
uses M1 to M7 for signals and M8 and M9 for its power grid. The chip grid must
connect to the block's M9 straps.

Clocks
------

=========== ======================= =========================================
Clock       Pin                     Requirement
=========== ======================= =========================================
``clk``     ``clk``, north center   941 ps (1.0625 GHz, lane rate / 100)
``pclk``    ``pclk``, west edge     10 ns, asynchronous to ``clk``
scan clock  ``clk`` and ``pclk``    10 ns in shift
=========== ======================= =========================================

Budgets count from the mean clock arrival at the block's port registers, so
the chip clock must arrive at the ``clk`` pin balanced with the neighbours'
registers less the block's insertion delay. Insertion is at most 350 ps at
SS to every flop and macro clock pin, and the SS insertion report lists port
flops, macro clock pins and other flops separately with the spread between
them. The port registers sit within 47 ps of their mean.

The block's port budgets (ingress inputs 425 ps, egress outputs and
``ingress_ready`` 375 ps, scheduler 515 ps both ways, APB 4 ns) leave this
time outside the block. Inputs are timed with a BUFx2_ASAP7_75t_R driver and
outputs with a 4 fF load.

Resets
------

Both resets are synchronous, active low and synchronized inside the block by
two flops of their own clock, so the chip can drive them from any source.
``rst_n`` must be held low for at least 3 ``clk`` edges, and the block is
ready within 40 cycles after it rises. ``presetn`` resets only the APB
bridge, and traffic goes on. Either reset can be applied alone in
mid-traffic, with the outcome given in "Packet buffer interface" (section
Resets).

A register access that overlaps a core reset normally completes against the
reset registers. An access whose answer is already crossing back in the last
two ``pclk`` cycles before ``apb_pready`` completes with its answer from
before the reset instead. Software that resets the core should therefore read
the registers it depends on again once the reset is over, rather than trust
an access that overlapped it.

Scan
----

The block has full scan in 16 chains balanced within 10 flops, on
``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_en`` high in shift.
Both clock pins take the tester clock in shift, at 10 ns. Where a chain passes
from ``pclk`` flops to ``clk`` flops it has a DLLx1 lockup latch.

The test procedure is:

#. Set ``scan_en`` to 1, hold both resets high, and shift with the tester
   clock on ``clk`` and ``pclk`` together.
#. Set ``scan_en`` to 0 and pulse the clock of one domain only, either
   ``clk`` or ``pclk``, for each capture.
#. Set ``scan_en`` to 1 and shift out.

Capturing both domains in one pulse is not allowed. The crossings between
``clk`` and ``pclk`` have no capture timing, and one tester clock
reaches ``pclk`` flops about 250 ps before ``clk`` flops at capture (R12 in "Design
review").

Power
-----

The block's static IR-drop limit is 2% of each rail, with the macros loaded
at 3 mW per data macro and 1.5 mW per register file (estimates). At chip
level the drops of the levels add, so the chip's share must be set with the
block's 2% counted in.

Hand-off views
--------------

=========== ============================================= ================
View        Content                                       State
=========== ============================================= ================
GDS         merged layout with the macros                 not yet delivered
LEF         abstract with pins and obstructions           not yet delivered
Liberty     timing model at SS, with the north pin order  not yet delivered
netlist     routed Verilog netlist with scan              not yet delivered
SPEF        extracted parasitics                          not yet delivered
SDC         constraints of mode func and mode shift       not yet delivered
=========== ============================================= ================

``make`` builds all six from a clean checkout. The block is not yet signed
off, and no view has been built. The SS insertion-delay report comes with the
first routed layout. Figures that rest on the typical-only SRAM model are
estimates.
