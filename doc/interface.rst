Packet buffer interface
=======================

The packet buffer slice ``packet_buffer`` stores the packets of one 800GbE
port in 32 egress queues. Packets come in on the ingress bus, are reported to
the scheduler once they are stored, and leave on the egress bus, one packet
for each dequeue request of the scheduler. This document gives everything
that can be seen at the ports and in the registers. The testbench and the
reference model are written from it.

All signals except the APB bus and ``presetn`` belong to the core clock
``clk`` (941 ps). The APB bus and ``presetn`` belong to ``pclk`` (10 ns),
which is asynchronous to ``clk``. Every input is sampled and every output is
launched on the rising edge of its clock. Both resets are synchronous and
active low.

Ports
-----

=========================== ===== ===== ==============================================
Port                        Dir   Width Description
=========================== ===== ===== ==============================================
``clk``                     in    1     core clock
``rst_n``                   in    1     core reset, active low
``pclk``                    in    1     APB clock
``presetn``                 in    1     APB reset, active low
``ingress_valid``           in    1     a beat is offered
``ingress_queue``           in    5     queue of the packet that starts in the beat
``ingress_data``            in    1024  chunk c is bits 128c+127 to 128c
``ingress_chunk_valid``     in    8     chunk c holds data
``ingress_start``           in    8     chunk c is the first chunk of a packet
``ingress_end``             in    8     chunk c is the last chunk of a packet
``ingress_bytes``           in    32    bits 4c+3 to 4c: bytes in end chunk c, minus one
``ingress_ready``           out   1     the slice takes a beat in this cycle
``egress_valid``            out   1     a beat is sent
``egress_queue``            out   5     queue of the packet that starts in the beat,
                                        else of the packet that the beat continues
``egress_data``             out   1024  as on ingress
``egress_chunk_valid``      out   8     as on ingress
``egress_start``            out   8     as on ingress
``egress_end``              out   8     as on ingress
``egress_bytes``            out   32    as on ingress, zero except in end chunks
``scheduler_dequeue_valid`` in    1     a dequeue request is offered
``scheduler_dequeue_queue`` in    5     queue to send one packet from
``scheduler_dequeue_ready`` out   1     the slice takes a request in this cycle
``scheduler_enqueue_valid`` out   1     a packet has been stored
``scheduler_enqueue_queue`` out   5     its queue
``scheduler_enqueue_bytes`` out   14    its length in bytes (1 to 9,216)
``apb_psel``                in    1     APB select
``apb_penable``             in    1     APB enable
``apb_pwrite``              in    1     APB write
``apb_paddr``               in    12    byte address, bits 1 and 0 are ignored
``apb_pwdata``              in    32    write data
``apb_prdata``              out   32    read data, valid with ``apb_pready``
``apb_pready``              out   1     the access completes in this cycle
``apb_pslverr``             out   1     the access failed, valid with ``apb_pready``
``scan_en``                 in    1     scan shift enable, 0 in mission mode
``scan_in``                 in    16    scan chain inputs
``scan_out``                out   16    scan chain outputs
=========================== ===== ===== ==============================================

A transfer happens on a rising edge of ``clk`` at which both valid and ready
are high. ``ingress_ready`` and ``scheduler_dequeue_ready`` come straight
from registers. A source may raise valid at any time and may change or drop
an offer that has not been taken.

Ingress
-------

A packet is 1 to 9,216 bytes. It is cut into 16-byte chunks, of which only
the last may be partly filled. A beat carries up to eight chunks in
``ingress_data``. The valid chunks of a beat form a prefix from chunk 0, a
beat has at most one chunk with ``ingress_start``, and the packets of a beat
follow each other without gaps. A beat therefore holds at most two packets,
the end of the packet in progress and the start of the next one. For example,
a beat can carry the last two chunks of a packet of queue 3 in chunks 0 and 1
and the first six chunks of a packet of queue 9 in chunks 2 to 7, with
``ingress_queue`` at 9. ``ingress_queue`` is only read in a beat with a
start. ``ingress_bytes`` is read only at end chunks and gives the bytes in
that chunk minus one, so a 75-byte packet has five chunks and 10 in the
``ingress_bytes`` field of its last chunk.

The slice appends each packet to its queue. A packet is admitted or dropped
whole when its first chunk is taken. It is admitted when both of the
following hold:

* the queue holds fewer cells than its limit (register ``LIMIT``);
* each of the two memory banks has at least 40 free cells (register
  ``FREE``).

Both are judged on counts that include every beat taken before the start
beat, except possibly the one taken just before it, even with idle cycles
between the two.

A dropped packet is discarded up to and including its end chunk, and the
queue's ``DROPS`` counter counts it. The free-cell rule keeps enough cells for
any packet that has been admitted, so ``ingress_ready`` never falls because
free cells run out, and an admitted packet is always stored whole. Occupancy
and free cells are counted in 128-byte cells. A queue always holds at least
one cell, the one that its next packet is written into, and packets of a
queue share cells, so a queue of eight 16-byte packets holds two cells.

A packet is stored once all of its chunks are written. The slice then reports
it on ``scheduler_enqueue_valid``, ``scheduler_enqueue_queue`` and
``scheduler_enqueue_bytes``, one report a cycle, in the order in which the
packets arrived. A dropped packet gets no report. The report follows at most
10 cycles after the end chunk is taken, as long as each bank has at least
three free cells.

Malformed input
~~~~~~~~~~~~~~~

The slice never loses its own consistency on malformed input. It handles
each case as below and sets a bit in ``ERROR``.

================================================ ==============================================
Input                                            Handling
================================================ ==============================================
``ingress_chunk_valid`` is not a prefix          chunks after the first invalid chunk are
                                                 ignored (``ERROR.FORMAT``)
a chunk outside a packet without a start         the chunk is discarded (``ERROR.FORMAT``)
a second start in one beat                       this chunk and the rest of the beat are
                                                 discarded, also while the packet started in
                                                 the beat is open (``ERROR.FORMAT``)
a start inside a packet                          the start is ignored and the chunk continues
                                                 the packet, ``ingress_queue`` is not read
                                                 (``ERROR.FORMAT``)
no end mark on chunk 576 of an admitted packet   chunk 576 is stored as its end chunk with 16
                                                 bytes, whatever follows it, so the packet is
                                                 stored as 9,216 bytes. The following chunks are
                                                 discarded up to and including the next end
                                                 chunk, or up to the next start, which begins a
                                                 new packet without ``ERROR.FORMAT``. After the
                                                 cut, a chunk with both marks counts as a start
                                                 (``ERROR.LENGTH``)
================================================ ==============================================

``ingress_bytes`` of chunks without an end is ignored. ``ingress_start``,
``ingress_end`` and ``ingress_bytes`` of chunks that are not valid are
ignored. A beat with ``ingress_valid`` high and no valid chunk is taken and
ignored. The length limit applies to admitted packets only. A dropped packet
is discarded up to its end chunk whatever its length, without
``ERROR.LENGTH``, so a start before that end is a start inside a packet.

Dequeue and egress
------------------

Each dequeue request asks for the oldest stored packet of its queue. The
request is checked one cycle after it is taken. If the queue then has a
stored packet that no earlier request has taken, the packet is sent.
Otherwise the request is ignored and ``ERROR.EMPTY`` is set. A request taken
at any edge after the one that launches a packet's report on
``scheduler_enqueue_valid`` counts for that packet, and one taken before that
edge does not. One taken at that edge may or may not count, so a scheduler
must not rely on it.

Packets leave on the egress bus in the order in which their requests were
taken, whatever their queues. The egress bus uses the same chunk format as
the ingress bus. A beat carries at most one start and at most two packets,
chunks are packed without gaps, and the next packet may start in the beat in
which the previous one ends, if the previous one did not start in it.
``egress_valid`` is high only in beats with at least one valid chunk.
``egress_data`` of chunks that are not valid is undefined. A valid egress
chunk carries its 16 bytes as taken on ingress, also past the packet's
length. ``egress_start`` and ``egress_end`` are 0 in chunks that are not
valid. Egress has no ready, so the scheduler sends no more requests than its
egress credit allows.

Timing
~~~~~~

Counting clock edges, a request taken at edge 0 launches the first beat of its
packet at edge 8 at the latest when the slice holds no other work. Under load
the egress bus can carry one packet start and eight chunks a cycle, and the
slice keeps the full 800GbE line rate in both directions at once for packets
of 75 bytes and longer, for any spread of the packets over the queues, with
each packet requested once it is reported. Back-to-back requests for one queue
start one of their packets a cycle on egress while the packets are at most
eight chunks long, except that the first packet of a burst can take one beat
more when it leaves a mid-cell head and crosses into the next cell. A queue's
packets can be appended one a cycle, and the next packet of a queue may start
in the beat in which the previous one ends.

Registers
---------

The registers are read and written over APB. An access completes when
``apb_pready`` is high in its access phase. Every access crosses into the core
clock domain and back. Outside resets, ``apb_pready`` rises at most 4
``pclk`` cycles after the access phase begins. Reserved bits read as 0 and
ignore writes. An access to an address not listed, and a write to a read-only
register, completes with ``apb_pslverr`` high, changes nothing and reads 0.

============== ======== ======= =========== =================================================
Address        Name     Access  Reset       Description
============== ======== ======= =========== =================================================
0x000          ID       RO      0x50420001  identification
0x004          ERROR    W1C     0           sticky error flags, write 1 to clear
0x008          FREE     RO      see below   free cells, bank 0 in bits 8:0, bank 1 in 24:16
0x100 + 4q     LIMIT    RW      512         queue q limit in cells, bits 9:0
0x200 + 4q     OCCUPY   RO      1           cells held by queue q, bits 9:0
0x300 + 4q     DROPS    WC      0           packets of queue q dropped at admission,
                                            bits 15:0, saturating, cleared by a write
                                            of any value
============== ======== ======= =========== =================================================

FREE reads 240 in each bank after reset, since each queue holds one cell.
``ERROR`` has these bits:

===== ========= ==============================================================
Bit   Name      Set when
===== ========= ==============================================================
0     FORMAT    a malformed beat was taken (see Malformed input)
1     LENGTH    an admitted packet was cut at chunk 576
2     EMPTY     a dequeue request found no stored packet in its queue
3     COUNT     a cell was freed with a departure count that differs from its
                packet count (an internal fault, never set in operation)
===== ========= ==============================================================

The limit is compared with the occupancy counted at a packet's start (see
Ingress), so a queue can go over its limit by the cells of the last admitted
packet. A limit of 0 drops every packet of the queue.

Resets
------

``rst_n`` resets the whole core. Every stored packet is lost, the free-cell
lists, counts and registers return to their reset values, and the slice then
spends 32 cycles giving each queue its first cell. ``ingress_ready`` and
``scheduler_dequeue_ready`` are low from the second ``clk`` edge after the
edge that first samples ``rst_n`` low until initialization ends, and
``egress_valid`` and ``scheduler_enqueue_valid`` are low over the same time.
A transfer taken at that edge or the one before it is lost with the rest of
the stored traffic. ``rst_n`` must be held low for at least 3 edges of
``clk``. Both readies rise within 40 cycles after ``rst_n`` is first sampled
high, and a transfer in their first high cycle is taken normally. An APB
access that is in progress during a core reset is held with ``apb_pready``
low until the core is out of reset. It is then carried out on the registers
as they are after the reset, so a held write takes effect. The exception is
an access whose answer is already crossing back to ``pclk`` when the core
reset arrives, in the last two ``pclk`` cycles before ``apb_pready``. It
completes with the answer from before the reset.

``presetn`` resets only the APB side of the register bridge. Traffic on the
other ports goes on unchanged. ``presetn`` must be held low for at least 3
edges of ``pclk``. ``apb_pready`` is low from the second ``pclk`` edge after
the edge that first samples ``presetn`` low until ``presetn`` is high again.
An access cut by an APB reset may or may not have taken effect in the core.
An access whose access phase begins at or after the edge that first samples
``presetn`` high completes normally, and its ``apb_pready`` rises at most 6
``pclk`` cycles after its access phase begins.

Hazards and ordering
--------------------

The cases below are where two requests meet on one address or resource,
with the outcome at the ports. None of them loses, repeats or reorders a
packet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Back-to-back packets of one queue, one a cycle, and a packet starting
       in the beat in which the previous one of its queue ends
     - Each packet is appended right after the previous one.
   * - Two packets ending in one beat
     - Both are stored and both are reported, the earlier one first.
   * - The two packets of a beat writing one data memory, or one link memory
     - One write waits, a data write up to four cycles. Ingress may pause.
   * - A read and a write on one data memory in one cycle
     - The write waits, unless an earlier write has waited four cycles, and
       then the read waits. Egress may pause but keeps its order.
   * - A dequeue of a queue whose oldest packet lies in the cell that is
       still being filled
     - The packet is sent normally.
   * - A queue drained to empty and refilled
     - The queue keeps its cell, and the next packet is appended in it.
   * - A dequeue request for a queue with no stored packet, also one for a
       packet whose report has not yet appeared
     - The request is ignored and sets ``ERROR.EMPTY``.
   * - Several packets stored in one cycle
     - They are reported one a cycle in arrival order, and ``ingress_ready``
       falls before the report queue can overflow.
   * - Free cells near the reserve and a queue at its limit
     - Packets are dropped whole at their start and counted, never cut.
   * - A reset of one clock domain alone
     - See Resets.
