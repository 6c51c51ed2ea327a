Integration notes
=================

``packet_buffer`` is one flat hard block of the switch chip, one instance per
800GbE port. Its ingress and egress buses and the scheduler interface face the
neighbouring pipelines across the north edge, and the register bus, resets
and scan come in from the west. The ports and their behaviour are specified
in "Packet buffer interface", and the design itself in "Packet buffer plan".

The outline is frozen at 423.48 by 211.74 um, a 2:1 rectangle with its long
side north. The figures below that come from a layout are from release 1.3
(commit cdbb492) and its whole sign-off run signoff-15, which ended SIGNOFF
PASS with every own check passing, unless they name route-08 (an earlier
layout on a 435.29 by 217.64 um outline).

Pins
----

All 2,201 ingress, egress and scheduler pins and ``clk`` are placed on the
north edge, in the order of the neighbouring pipelines, so that the block's
port registers line up under them without crossing wires. Chunk 0 is at the
west corner. Each chunk group holds the ingress fields of its chunk, then the
egress fields of the same chunk, each bus from its lowest bit up.

========== ================================================================
From west  North pins
========== ================================================================
groups 0-3 for chunk c in turn: ``ingress_data[128c]`` to
           ``ingress_data[128c+127]``, ``ingress_chunk_valid[c]``,
           ``ingress_start[c]``, ``ingress_end[c]``, ``ingress_bytes[4c]`` to
           ``ingress_bytes[4c+3]``, then the same five ``egress_*`` fields of
           chunk c (270 pins a group)
centre     ``ingress_valid``, ``ingress_queue[0]`` to ``[4]``,
           ``ingress_ready``, ``egress_valid``, ``egress_queue[0]`` to
           ``[4]``, ``scheduler_dequeue_valid``,
           ``scheduler_dequeue_queue[0]`` to ``[4]``,
           ``scheduler_dequeue_ready`` (20 pins)
middle     ``clk``, pin 1,100 counted from 0, on the north centre
centre     ``scheduler_enqueue_valid``, ``scheduler_enqueue_queue[0]`` to
           ``[4]``, ``scheduler_enqueue_bytes[0]`` to ``[13]`` (20 pins)
groups 4-7 as groups 0 to 3, for chunks 4 to 7
========== ================================================================

The north pins are spread evenly from 4 um inside each corner, at
(W - 8 um) / 2,200 between neighbours. That is 0.189 um on the frozen outline
(0.194 um on route-08), about 5.3 pins per micron. ``clk`` is on M5, and the
pins alternate between M5 and M7 from there, so pins of one layer stand twice
that pitch apart. Each pin is snapped to its layer's track and is 0.2 um deep
(0.024 um wide on M5, 0.032 um on M7).

The 117 west pins run from 96 um above the south edge to 8 um below the north
edge, alternating between M4 and M6 from the south, at 0.929 um on the frozen
outline (0.979 um on route-08). From the south:

#. ``apb_pwdata[0]`` to ``[31]``, ``apb_paddr[0]`` to ``[11]``,
#. ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``pclk``, ``presetn``,
   ``apb_pready``, ``apb_pslverr``,
#. ``apb_prdata[0]`` to ``[31]``,
#. ``scan_in[0]``, ``scan_out[0]``, ``rst_n``, ``scan_en``,
#. ``scan_in[c]``, ``scan_out[c]`` for c from 1 to 15.

The LEF abstract gives the exact place of every pin, and the neighbours must
follow its order. The block routes its signals on M1 to M7 and its power grid
on M8 and M9. The abstract blocks every layer from M1 to M9 over the whole
outline, so the chip reaches the block only at its pins and supply straps.

Clocks
------

============= ===================== ===================================
Clock         Pin                   Requirement
============= ===================== ===================================
``clk``       ``clk``, north centre 941 ps (1.0625 GHz)
``pclk``      ``pclk``, west edge   10 ns, asynchronous to ``clk``
tester clock  ``clk`` and ``pclk``  10 ns, in scan shift
============= ===================== ===================================

The root of the core clock tree is the ``clk`` pin itself. From there the
tree reaches 2,193 port registers in a band along the north edge, the 28
macro clock pins (``clk`` of the 16 data macros, ``rclk`` and ``wclk`` of
the six register files) and 16,204 other flops. The limits are 350 ps of insertion
at SS to every flop and macro clock pin, 80 ps of skew over all of them, and
47 ps from their mean for the port registers.

Port budgets count from the mean clock arrival at the port registers, so this
mean is the figure the neighbours' timing needs. The chip tree should deliver
``clk`` to the block's pin that much earlier than to the neighbours' registers
that face it. From the SS insertion report of release 1.3 (``make
clock-check`` on the parasitics of signoff-15, runs/signoff-15.rst), counted
from the ``clk`` pin with the 5% derates:

================ ====== ========== ========== ==========
Group            Pins   Early mean Late mean  Late range
================ ====== ========== ========== ==========
port registers   2,193  273.0 ps   320.3 ps   307.6 to 336.6 ps
macro clock pins 28     274.8 ps   318.9 ps   300.3 to 343.3 ps
other flops      16,204 273.4 ps   320.0 ps   288.0 to 348.9 ps
``pclk`` flops   61     284.7 ps   327.7 ps   326.6 to 328.6 ps
================ ====== ========== ========== ==========

Release 1.3 meets every clock limit: 348.9 ps of insertion at the latest
pin (limit 350, a margin of 1.1 ps), 60.8 ps of skew (limit 80) and the
port registers within 16.3 ps of their mean (limit 47; the sign-off
command's clocks check reads 18.7 ps against its 47.05 ps). The ``pclk``
flops come within 328.6 ps, with 2.1 ps of skew among them. The ``pclk`` tree starts behind a chain of
delay buffers at its pin, which brings its registers near the ``clk``
registers for the shift mode, in which one tester clock drives both pins.
The FF timing model of the same layout gives 177.9 to 229.7 ps from the
``clk`` pin to the registers, and the SS model 246.1 to 315.2 ps, for a
sharp rising edge at the pin.

Port budgets
------------

Each budget is an input or output delay against the mean clock arrival at the
block's port registers. An input budget is the time the outside may take
after that clock edge to bring a new value to the pin. An output budget is the
time the outside needs before the next edge. Every minimum delay is 0, so the
outside must hold each input until the clock edge has reached the port
registers' mean. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and
outputs with a 4 fF load, with 28 ps of setup and 8 ps of hold uncertainty
and 5% derates on cells and nets (10% on the macros, which have a typical view
only).

Mode func is the mission mode and also times scan capture.

===================================================== ======= ========= =======
Ports (mode func)                                     Clock   Max delay Min
===================================================== ======= ========= =======
ingress inputs (``ingress_*`` but ``ingress_ready``)  clk     425 ps    0
``ingress_ready`` and every ``egress_*`` output       clk     375 ps    0
``scheduler_*`` inputs and outputs                    clk     515 ps    0
``apb_*`` inputs and outputs                          pclk    4 ns      0
``scan_in[0]``                                        pclk    4 ns      0
``scan_in[1]`` to ``[15]``, ``scan_out[*]``           clk     470 ps    0
===================================================== ======= ========= =======

``scan_en`` is held at 0 in mode func. ``rst_n`` and ``presetn`` each have one
period of their own clock to reach their synchronizer, counted without clock
latency, and no hold check. The paths between ``clk`` and ``pclk`` have a
bound of one core period (941 ps) and no hold check.

Mode shift holds ``scan_en`` at 1 and drives one 10 ns tester clock into both
clock pins. Every input and output then has 4 ns as its maximum delay and 0
as its minimum, against that clock, and both resets keep one period to their
synchronizers.

Resets
------

Each reset port passes a two-flop synchronizer of its own clock inside the
block, so the chip can drive either reset from any source, and either can be
applied alone in mid-traffic.

``rst_n`` resets the whole core. It must be low for at least 3 ``clk`` edges.
All stored packets are lost, the readies and the egress and enqueue valids
stay low while the queues get their first cells, and both readies rise within
40 cycles after ``rst_n`` is sampled high. A register access that overlaps a
core reset is normally held and then carried out on the registers as they are
after the reset, so a held write takes effect. An access whose answer is
already crossing back in the last two ``pclk`` cycles before ``apb_pready``
completes with its answer from before the reset instead. Software that resets
the core should therefore read the registers it depends on again once the
reset is over, rather than trust an access that overlapped it.

``presetn`` resets only the APB side of the register bridge, and traffic goes
on unchanged. It must be low for at least 3 ``pclk`` edges. ``apb_pready``
stays low until ``presetn`` rises again. An access that an APB reset cuts may
or may not have taken effect in the core, so software cannot rely on it
either way.

Section Resets of "Packet buffer interface" gives the exact cycles.

Scan
----

The block has full scan in 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` high in shift. In release 1.3 (as in
releases 1.0 to 1.2; chain trace of signoff-15 on the routed netlist) the
chains hold 18,458 scan flops:

========== ====== =========================================================
Chains     Flops  Notes
========== ====== =========================================================
0          1,154  the 61 ``pclk`` flops of the APB bridge and its reset
                  synchronizer first, then the lockup latch
                  ``scan_lockup_0``, then ``clk`` flops
1 to 9     1,154  ``clk`` flops
10 to 15   1,153  ``clk`` flops, and the data at ``scan_out`` is the inverse
                  of the data shifted in
========== ====== =========================================================

Each scan flop passes the chain on from its inverting output. The chain
trace of release 1.3 (``scripts/scan_chains.py``) counts an odd number of
inversions on chains 10 to 15 only, so those hand out the complement of the
data shifted in, and ``make scan-shift`` shifts every chain on the routed
netlist. The lockup latch, clocked by ``pclk``, sits where chain 0
passes from the ``pclk`` flops to the ``clk`` flops, so that the shift holds
across the two trees. ``scan_en`` also drives the test enable of every clock
gate, so the gated registers take the shift clock.

The test procedure is:

#. Set ``scan_en`` to 1, hold both resets high, and shift with the tester
   clock on ``clk`` and ``pclk`` together.
#. Set ``scan_en`` to 0 and pulse the clock of one domain only, either
   ``clk`` or ``pclk``, for each capture.
#. Set ``scan_en`` to 1 and shift out.

Capturing both domains in one pulse is not allowed. The crossings between
``clk`` and ``pclk`` have no capture timing, and one tester clock reaches the
``pclk`` flops at nearly the time of the ``clk`` flops only because of the
delay at the ``pclk`` pin (327.7 ps against 320.3 ps of late insertion at
the port registers in release 1.3), and the bridge's held address and data have no margin for a
capture of both domains in one pulse (R12 in "Design review").

Registers
---------

The block has one APB slave with a 12-bit byte address. The register map,
the reset values and the bit fields are the tables of section Registers in
"Packet buffer interface": ID at 0x000, ERROR at 0x004, FREE at 0x008, and
one LIMIT, OCCUPY and DROPS word per queue at 0x100, 0x200 and 0x300 plus 4
times the queue number. An access to any other address, or a write to a
read-only register, completes with ``apb_pslverr`` high and changes nothing.
Address bits 1 and 0 and write data bits 31 to 10 are not read. Every access
crosses into the core clock and back, and outside resets ``apb_pready`` rises
at most 4 ``pclk`` cycles after the access phase begins.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only. Each supply has a vertical strap
0.4 um wide every 5.4 um across the core, the ``VSS`` straps 2.7 um west of the
``VDD`` ones, running the full core height (80 straps each on route-08). The
chip grid must connect to these straps, and the abstract gives their exact
places.

The block's static IR-drop limit is 2% of each rail (12.6 mV at 0.63 V),
counted from its M9 straps down, with the macros loaded at 3 mW per data
macro and 1.5 mW per register file (estimates). The chip's drop to the M9
straps comes on top of it, so the chip grid must be budgeted with the block's
2% counted in. Release 1.3 drew 221.1 mW in the workload run at TT (about
0.35 A a rail) and dropped 8.56 mV (1.22%) on VDD and 8.62 mV (1.23%) on
VSS (signoff-15).

Hand-off views
--------------

``make views`` builds every view into ``build/views`` from the final layout of
the flow (``FLOW_WORK``) and the parasitics of the last sign-off run
(``SIGNOFF_PARASITICS``, by default ``build/signoff/parasitics``), and checks
them. ``make signoff`` ends with it. The views named below were built by
``make signoff`` of release 1.3, from its layout and signoff-15.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 42

   * - View
     - File
     - Made by
     - Content
   * - GDS
     - ``packet_buffer.gds``
     - the flow's GDS step, copied
     - the merged layout with its filler cells (the flow adds no metal fill
       on ASAP7). The 22 macros are empty cells, since the kit's SRAM macros
       come without a layout.
   * - LEF
     - ``packet_buffer.lef``
     - the layout tool, from the final database
     - abstract with the outline, every pin with its layer and place,
       ``VDD`` and ``VSS`` on M9, and obstructions on M1 to M9 over the
       whole outline
   * - Liberty
     - ``packet_buffer_SS.lib``, ``packet_buffer_FF.lib``
     - the layout tool, one session a corner with only that corner loaded
     - port checks, arcs to and from the port registers, the clock
       insertion inside (``min_clock_tree_path`` and
       ``max_clock_tree_path`` on ``clk``) and pin loads, from mode func
       without ``set_driving_cell``, so no driver counts into the arcs
   * - netlist
     - ``packet_buffer.v``
     - the flow, copied
     - the routed netlist with the scan chains
   * - SPEF
     - ``packet_buffer_SS.spef``, ``packet_buffer_TT.spef``,
       ``packet_buffer_FF.spef``
     - the sign-off command's extraction (signoff-15), copied from
       ``SIGNOFF_PARASITICS``
     - parasitics at each sign-off corner. ASAP7 has one set of extraction
       rules, so the three files are the same.
   * - SDC
     - ``packet_buffer_func.sdc``, ``packet_buffer_shift.sdc``
     - OpenROAD, on the routed netlist with the SS parasitics
     - one stand-alone SDC per mode in ps and fF, which sources nothing.
       Every port budget is resolved to a ``-reference_pin`` on the register
       nearest the mean clock arrival at SS.

The models leave out the bounds between ``clk`` and ``pclk``, because the
layout tool drops exceptions that end on a clock, but those bounds apply
between registers inside the block only. Inside the block, release 1.3
meets setup with 3.8 ps in hand at SS and hold with 3.7 ps at FF
(signoff-15's slack check). The SS model's clock to output reaches
531.2 ps at most and the FF model's 314.2 ps. Flat timing at a top level
can read hold inside a block a few ps worse than the block alone, and the
block keeps only 3.7 ps at FF: time the block flat in the chip, with its
netlist and SPEF, before the chip's hold is signed off.

The SDC files are resolved by OpenROAD, as in the sign-off command. In mode
func it picks, in release 1.3, ``u_store.g_column[4].u_column.g_bank[0].u_bank.g_entry[0].data[26]`` for
``clk`` and ``u_apb_bridge.apb_pslverr`` for ``pclk``, and in mode shift
``u_unpacker.u_dequeue_port.u_fifo.entries[15]``. Which registers the sign-off command picked in
signoff-15 was not read out. On route-08 the
sign-off command picked another register in mode shift, since OpenSTA passes
no clock edge through a clock gate whose test enable is held at 1 and so
leaves the gated registers out of the mean. There the two registers' clocks
arrived 1.7 ps apart at SS, against budgets of 4 ns. For the same reason,
OpenSTA alone finds 15,151 unconstrained endpoints in mode shift.

The check of ``make views`` holds the abstract to the netlist's ports and the
layout's outline, requires both supply pins on M9 only, requires the FF model
to be faster than the SS one (a model written with both corners loaded would
repeat the slow clock to output), and loads each SDC with the netlist alone,
which must give no message. ``make views-check-bad`` breaks each view in one
of these ways and passes only when the check fails on every one.

The views of release 1.3 come from a layout that is signed off (signoff-15,
SIGNOFF PASS, every own check passed), and their check passed, so they are
the views for the chip. ``make signoff`` on commit cdbb492, or on a later
commit that changes no design or
flow file, builds them again. The
SRAM macros inside have a typical view only, timed at every corner with
twice the cells' derate, so the models' figures at SS and FF are estimates
on the macros' arcs.
