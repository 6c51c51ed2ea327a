Packet buffer plan
==================

``packet_buffer`` is the shared-memory packet buffer of one 800GbE port of a
64-port switch. It stores the packets of the port's 32 egress queues in one
wide memory, keeps each queue as a linked list of 128-byte cells and shares
the free cells among all queues. Packets are packed, so each packet starts in the
chunk (16 bytes) after the end of the previous packet of its queue, and small
packets share a cell. The slice is one flat level in ASAP7 at 1.0625 GHz
(941 ps) with 22 SRAM macros. It comes to about 98,000 standard cells (see
Sizing parameter).

The organization is the shared-memory, output-queued module of "Technologies
for Broadband Switching" (section Shared Memory Module), in which logical
output queues are address lists in one RAM, and the output-queued switch model
of "Switching Theory: Architecture and Performance in Broadband ATM Networks"
(chapter 5, section 5.1). Everything seen at the ports and in the registers is
specified in "Packet buffer interface", which this plan does not repeat.

Each direction peaks at one packet start and one 128-byte beat a cycle, which
is 128 x 8 bit x 1.0625 GHz = 1,088 Gb/s. At 800GbE a 75-byte packet takes
95 bytes of line time (with preamble and gap), so 800 Gb/s is 1.053 G packets
a second against 1.0625 G starts a cycle. One packet start a cycle is
therefore the binding limit, and 75 bytes is the smallest packet at which
line rate holds.

Memories and words
------------------

================== ===================== ===== ===========================================
Memory             Macro                 Count Use
================== ===================== ===== ===========================================
data               fakeram_256x128       16    two banks of eight chunk columns, 512 cells
link               fakeregfile_128x64    4     one link word per cell
tail state         fakeregfile_32x46     1     tail cell and offset per queue (packer)
head state         fakeregfile_32x46     1     head cell, offset and next cell (unpacker)
================== ===================== ===== ===========================================

A cell address is {bank, row} (9 bits). Chunk k of a cell lives in column k
of the cell's bank at the cell's row, so each column macro can be written or
read at its own row in a cycle. The link word of a cell sits in link macro
{bank, row[7]} at row[6:0]. The register files have separate read and write
ports, and a read and a write of one row in one cycle return the old word.
Every macro sits behind a wrapper (``pb_data_ram``, ``pb_link_ram``,
``pb_state_ram``). We model all three macros ourselves, because the kit's
register-file models have the wrong ports.

============ ====================================================================
Link bits    Field
============ ====================================================================
8:0          next cell
12:9         packet count (packets with a chunk in the cell), 0 while open
13+6k        chunk k start mark
14+6k        chunk k end mark
20+6k:15+6k  chunk k bytes minus one
63:61        0
============ ====================================================================

The tail state word holds the tail cell (8:0) and the tail offset (11:9),
which is the next free chunk slot. The head state word holds the head cell
(8:0), head offset (11:9), next cell (20:12) and its valid bit (21).

Counts that both pipelines need every cycle live in per-queue flops instead of
the state memories, which have a single read port each: the committed packet
count (13 bits), the open tail cell's packet count (4 bits), the departures
from the head cell (4 bits) and the occupancy (10 bits), about 1,000 flops in
all.

Cells and queues
----------------

Every queue always owns a tail cell with at least one free slot. When a chunk
is written at offset 7 the cell is full, and in the same beat the packer takes
a new cell, writes the next field and the packet count of the full cell, and
makes the new cell the tail at offset 0. This is the close. A beat therefore
takes at most two new cells, one for each of its at most two packets.

Each queue alternates banks for its own cells, so a new cell comes from the
bank opposite to the cell it closes. The head cell and its next cell are thus
always in different link macros, and one held queue can never take a whole
bank.

The first link write into a new cell writes the whole word with next 0,
count 0 and the marks of that beat, because a reused cell still holds its last
link word. Later writes are masked. A cell is closed exactly when its count is
nonzero, since the close writes a count of at least one. Cell 0 is a real
cell, so the next field is never compared with 0.

Only the unpacker frees cells. Queue q starts after reset in cell
{q[0], 0000, q[4:1]}, and these 32 cells are not in the free lists.

Packer pipeline
---------------

Stage 1 is the port register, with a one-beat skid register behind it.
``ingress_ready`` is registered, so the skid takes the beat that arrives in
the cycle in which stage 2 decides to hold.

Stage 2 classifies the chunks (valid prefix, packet in progress, start, end,
and the malformed cases), reads the tail state of the queue that starts in the
beat, decides admission and places the chunks. The packet in progress keeps
its queue, cell, offset, length and its admitted or discarding state in
flops, so it never needs the memory. The tail state address is presented in
the cycle before stage 2, and re-read every cycle while stage 2 holds. The
word read is then replaced by the newest of these, in order:

#. the tail update that stage 3 executes in this cycle (combinational, so a
   new cell taken in this cycle is seen),
#. the tail-state write buffer,
#. the word written at the edge at which the memory was read, which the read
   returned as the old word,
#. the word read.

A start in the same beat as the end of its queue's previous packet follows
that packet directly in stage 2. For example, if queue 3 ends a packet at
offset 5 of cell 40 in one beat and starts the next in the following beat,
stage 2 takes cell 40, offset 6 from stage 3 in the cycle in which stage 3
writes it, and the tail offset advances every cycle.

Stage 3 rotates each part's chunks to their columns (part 0 by its offset,
part 1 by its offset minus the part-0 chunk count, modulo 8), takes the
spares for closing parts, builds up to four link writes (the current and new
cell of each part, merged when they name one cell) and writes the tail state
at each packet end. Two ends in one beat put the second write into the
one-entry write buffer. Over a busy period a beat holds at most one start,
so ends never exceed beats plus one and one entry is enough. Stage 3 holds on
``write_stall``, ``link_stall`` or a missing spare.

A packet commits five cycles after stage 3 executes the beat with its end,
one cycle more than the data macros' write deadline. By then every write of
the packet has been sampled by its macro, because a deferred data write lands
within four cycles of its beat and a deferred link write in the next cycle.
The commit increments the unpacker's committed count. The packet's report
(queue, bytes) is pushed into the four-entry report FIFO one cycle earlier,
four cycles after stage 3, because the FIFO adds a register, so the report
reaches ``scheduler_enqueue_*`` no earlier than the commit. The FIFO drives
the scheduler one report a cycle.

A report is launched at most 10 cycles after its end chunk is taken, while
each bank has at least three free cells. Counting from the edge that takes
the end chunk as edge 0, a beat that is not held is placed at edge 1 and
executed at edge 2, and its first report is launched at edge 6.
``write_stall`` and ``link_stall`` hold a beat for one cycle at most. In a
held cycle every full data write buffer that the beat writes has no room for
a read and lands its oldest entry, and every link macro lands its deferred
write, so neither stall comes back for that beat. Since ``ingress_ready`` is
low while the skid is full, the end chunk's beat finds at most two beats
ahead of it. One is in stage 3, already held, and executes at edge 1. The
other moves from the port register to the skid, enters stage 3 at edge 1 and
executes at edge 3 at the latest. The end chunk's beat then executes at edge
5 at the latest and launches its first report at edge 9. The second report of
a beat with two ends, or a report behind it, waits one more cycle in the
report FIFO (see Model checking), which gives edge 10. A missing spare has no
bound of its own, since a spare that finds no free cell waits for the
unpacker to free one. A spare can be empty only in a cycle in which its bank
has at most two free cells, spares included, so with at least three in each
bank no beat waits for a spare.

Each cell close of the beat (queue, cell, next cell), at most two a beat, is
reported to the unpacker together with the beat's commits. The head loop uses
these close records (see below).

Store arbitration
-----------------

Each data macro does one access a cycle. A new write that cannot reach the
macro in its own cycle is deferred into the macro's write buffer, which holds
two entries of a row and 128 data bits. The entries form a two-slot ring with
a head pointer, so an entry never moves, and each slot sits behind its own
clock gate. Every deferred write must reach the macro within four cycles of
its beat (``DEADLINE``). Each cycle the macro grants the first of these that
applies:

#. the oldest entry, if it is due,
#. the read,
#. the oldest entry,
#. one new write, directly, which happens only with an empty buffer.

The oldest entry is due when its age (cycles since it was deferred) has
reached ``DEADLINE`` - 1, or when the buffer is full and the younger entry
has reached ``DEADLINE`` - 2, because the younger one needs the following
cycle for its own deadline. A read is granted when no entry is due and the
buffer has room for the cycle's new writes. Every new write that is not
executed is deferred, and two new writes of one cycle share their deadline
and take slots 0 and 1 by part. ``write_stall`` is raised when the buffer is
full and both parts write the macro. For one macro in one cycle:

============ ========== =======================================================
Buffer       New writes Outcome
============ ========== =======================================================
empty        0 to 2     A pending read is granted and the new writes are
                        deferred. Without a read, one new write lands and a
                        second is deferred.
one entry    0 or 1     A pending read is granted unless the entry is due,
                        otherwise the entry lands. A new write is deferred.
one entry    2          The entry lands, the read waits and both new writes
                        are deferred.
two entries  0          A pending read is granted unless the oldest is due,
                        otherwise the oldest lands.
two entries  1          The oldest lands, the read waits and the new write is
                        deferred.
two entries  2          The oldest lands, the read waits and ``write_stall``
                        holds the beat.
============ ========== =======================================================

For example, a beat writes column 3 of bank 0 in both parts while that
column has reads waiting every cycle. Both writes are deferred and the reads
are granted for three cycles. In the fourth cycle the younger entry has age
2, so the oldest is due and lands, and in the fifth the other entry is due at
age 3 and lands. That is the worst case, four cycles after the beat.

The read grant depends on the requests and the buffer only, not on
``write_go``, and ``write_stall`` never depends on reads, so neither sits on
the other's path. The slots load whenever a request may be deferred into
them, before ``write_go`` is known, which keeps the gate enables early.
Loading a free slot that then stays free does no harm.

The four link macros keep the earlier rule with one deferred register each
(64 data, 64 mask and 7 row bits). Per macro the deferred write goes first,
then the lowest-numbered new write, and one further new write waits in the
register and lands in the next cycle. Link reads use the separate read port,
so nothing delays a deferred link write. ``link_stall`` is raised when a link
macro has a deferred write and two new writes, or three new writes.

Unpacker pipeline and head loop
-------------------------------

U0 is the port register and a four-entry request FIFO that passes a request
straight through when empty. U1 checks the committed count of the queue and
reads the head state. A request whose queue has no committed packet is
dropped and sets ``ERROR.EMPTY``.

U2 takes the newest head context for its queue: the context that U3 computes
in this cycle (combinational), then the last-written context register, then
the head state word. A request that waits in U2 keeps its context in a
register of U2, which takes the forward from U3 and the close records every
cycle, because the head state word and the last-written register can both be
overwritten while it waits (F1 in "Design review"). When the context has no
valid next cell, U2 looks for it in the queue's close records. The head loop
keeps the last two closes reported by the packer for every queue, and a
record whose cell is the head cell gives the next cell. A close that hands
cell Y to the queue as its new cell drops an older record of Y, because Y has
been freed and taken again since that record was made. A record that matches
the head cell therefore names its current next cell. U2 issues the link reads
of the head cell and, if the next cell is valid, of the next cell. They are
in different link macros, because a queue alternates banks.

The records matter when one packet per queue is in flight. The head then
usually enters a cell while it is still filling, so the head state is written
without a next cell, and without a record every crossing packet would spend a
second cycle on a link read.

U3 gets the link words and finds the packet's end from the head offset in the
end marks. The new head is (H, p+1), (N, 0) when the packet ends at offset 7
of H, (N, p+1) when it crosses, or (N.next, 0) when it ends at offset 7 of N.
The new next cell is valid only when the new head cell's link word was read in
this step and shows the cell closed, or when a close record names it. A packet
that crosses into a cell whose link word was not read (its next was not valid
in U2) spends one more cycle on that read. A packet of more than two cells
follows the next links one cell a cycle. U3 writes the head state and the
forward registers, pushes the chunk reads into the per-column request FIFOs
(seven entries each) and a descriptor (queue, start column, chunk count, end
bytes) into the descriptor FIFO, and checks the head cell's departures against
its packet count when the head leaves it.

The loop from one request's new head to the next request's link read is one
cycle, so back-to-back requests of one queue go out one a cycle (S3).
Its logic is arranged so that the link words and the head state word enter
late. The read address of each link macro is an AND-OR of the candidate
cells (the stalled cells, the walk's next cell, the forwarded head and next
cells, the known head and next cells), and each candidate has its own select
term and macro decode. The select terms are built from registers and from
four conditions of the end search (the packet ends inside the head cell, at
its last chunk, inside the next cell, or at the next cell's last chunk). The
link stage's head and next cells are compared with the close records of all
32 queues at once, and the hits are then selected by queue, since the 32-way
select is deeper than the compare. For
example, requests for 75-byte packets of queue 4 at cells 12 (offset 0), then
12 (offset 5), then 77 (offset 2) each take the previous request's new head
and next cell from U3 in the same cycle.

Each column has a data FIFO of READ_AHEAD_CELLS (3) entries of 128 bits. A
read is issued only if a slot is free, counting reads in flight. The aligner
builds egress beats in stream order: part A (the rest of the current packet)
from level 0 of its columns, and part B (the next packet's first chunks, only
if A ends in the beat and did not start in it) from level 0 or 1. It takes the
longest prefix whose data has arrived.

A request taken at edge 0 reads the head state at edge 1, the link words at
edge 2, enters the column request FIFO at edge 3, reads the macro at edge 4,
enters the data FIFO at edge 5 and is launched from the egress register at
edge 6. This leaves two cycles of the eight allowed for a bank conflict or an
extra link read.

Allocator and frees
-------------------

The allocator keeps one 128-bit free bitmap per link macro and one
preallocated spare cell per link macro, two per bank, so a beat can take two
new cells from one bank. A spare that is empty or taken is refilled at the
same edge with the lowest free row of its own half. When its own half has no
free cell left, it takes the highest free row of the other half of its bank
instead. A beat whose two parts both need a cell of one bank takes both
spares of that bank, and the bank must still supply them once one half is
used up (F3 in "Design review"). Both spares of a bank are therefore filled
whenever the bank has had two free cells for a cycle, since a freed cell
reaches a spare one edge after it reaches the bitmap. A cross refill waits in the cycle in
which the other half's own spare takes that half's last free cell.
A closing part takes a spare of the opposite bank, and two new cells in one
bank take both spares of that bank, which may then share a link macro. A
single new cell comes from the lower half unless the lower half's link macro
holds a deferred write and the upper half's does not. Busy queues thus spread
their cells over all four link macros. If the lower half always came first,
nearly every cell would sit in a lower half, and with 129-byte packets over
32 queues two link macros would take the four link writes of most beats.

The unpacker frees the head cell when its head moves on, after every data read
of that cell that it has issued has been granted. An eight-entry free-pending
FIFO snapshots the outstanding reads of each column when the head leaves and
releases the free when they have been granted, one free a cycle. The head
cannot leave an open cell, since moving on needs the next cell, which exists
only after the close.

Admission happens at a packet's start, on the registered counts in the cycle
that places the start chunk. A packet is admitted when its queue's occupancy
is below its limit and each bank has at least 40 free cells, spares included.
The largest packet, 9,216 bytes, is 576 chunks and closes at most 72 cells,
which alternate banks, so it needs 36 cells of each bank. The beat in stage 3,
which is the beat taken just before the start beat even with idle cycles
between them, since stage 3 can hold it without ``ingress_ready`` falling,
and the start beat itself can each take two cells of one bank that the
registered counts do not yet show, which adds 4. Only one packet is in
progress at a time, so the reserve of 40 (``BANK_RESERVE``) covers every
admitted packet, and ``ingress_ready`` never falls for lack of cells (S2).

Registers and clock crossing
----------------------------

All registers (limits, occupancy, drop counts, free cells, error flags) live
in the core domain. The APB side holds only the bridge, which captures each
access at the first ``pclk`` edge of its access phase (``apb_psel`` and
``apb_penable`` high) and hands it to the core over a four-phase request and
acknowledge handshake with two-flop synchronizers (``pb_sync``). It keeps
``apb_pready`` low until the acknowledge returns. The request reaches the core
within one core period (the bound on the paths between the clocks), where the
first or second ``clk`` edge samples it. The acknowledge rises two ``clk``
edges later and crosses back within another core period, less than 6 ns after
the capture edge in all. Outside resets the bridge therefore samples the
acknowledge at the next ``pclk`` edge and raises ``apb_pready`` two edges
after that, 4 ``pclk`` cycles after the access phase begins. The address,
write flag and data are held stable in ``pclk`` flops while the request is
up, so the core samples them as quasi static after the synchronized request.
After an APB reset the bridge ignores the acknowledge for one cycle, so that a
pulse left over from a cut request is not taken as the answer to a new one.

The bridge used to start in the setup phase. The core answers within a few of
its own cycles, so that answer was already crossing back when the access phase
began, and a core reset during the access phase could not turn it back. With
the start in the access phase, only an access whose answer is crossing back in
the last two ``pclk`` cycles before ``apb_pready`` completes with the answer
from before a core reset that arrives then. The two-flop handshake cannot
recall an acknowledge that is already in its synchronizer, and "Packet buffer
interface" states the case (F4 in "Design review").

Resets and initialization
-------------------------

Both resets are synchronous, and each reset port passes a two-flop
synchronizer of its own clock (``pb_reset_sync``). Reset goes to control
registers only, and wide data registers have none. After a core reset the
queue manager spends 32 cycles, one queue a cycle, writing each queue's tail
state, head state and the zero link word of its first cell. Both readies stay
low from reset until initialization ends, and the APB bridge holds an access
until the core answers. An APB reset clears only the bridge.

Scan and clock gating
---------------------

Full scan uses 16 chains balanced within 10 flops, stitched by location after
the first global placement. Once the clock tree is built, each chain is put
in order by clock leaf: it keeps its flops and its course over the die, but
the flops of one leaf net on each half of the chain follow each other, so
that few shift paths cross between leaf nets and need hold buffers
(``flow/scan_order.tcl``). A DLLx1 lockup latch clocked by ``pclk`` sits
where a chain passes from ``pclk`` flops to ``clk`` flops. Every register bank
of 32 bits or more with an enable gets its clock from ``pb_clock_gate``, the
kit's ICG cell behind a wrapper, with its test enable on ``scan_en``.

Clocks, modes and budgets
-------------------------

============ ======================= ============================= =====
Clock        Port                    Period                        Mode
============ ======================= ============================= =====
``clk``      ``clk``                 941 ps                        func
``pclk``     ``pclk``                10 ns, asynchronous to clk    func
scan clock   ``clk`` and ``pclk``    10 ns                         shift
============ ======================= ============================= =====

Mode func is the mission mode and also times capture. Mode shift holds
``scan_en`` at 1. Setup uncertainty is 28 ps and hold uncertainty 8 ps in
every mode, with 5% OCV, at SS 0.63 V 100 C for setup and hold and at FF for
hold. Budgets count from the mean clock arrival at the port registers, and
the port registers sit within 47 ps of that mean. We set aside about 40 ps
for setup at an input register, and count clock to output inside the output
path.

===================== ======== ============================== ===========
Port group            Budget   Left inside                    Path
===================== ======== ============================== ===========
ingress inputs        425 ps   941 - 425 - 28 - 47 - 40       about 400 ps
scheduler inputs      515 ps   941 - 515 - 28 - 47 - 40       about 310 ps
egress outputs,       375 ps   941 - 375 - 28 - 47            about 490 ps
``ingress_ready``
scheduler outputs     515 ps   941 - 515 - 28 - 47            about 350 ps
APB                   4 ns     10,000 - 4,000 - 28 - 47 - 40  about 5.9 ns
===================== ======== ============================== ===========

Every north pin goes straight to or from a port register, so the inside path
is one wire from the pin to a register in the band along the north edge.

The stage-3 crossbar has two 1024-bit barrel rotators (part 0 and part 1) of
eight 128-bit 8:1 muxes per column, and a 2:1 part select per column, which is
2 x 1,024 8:1 mux bits and 1,024 2:1 mux bits. We estimate the path from
stage 3 to the far column at 700 to 830 ps of 941. The aligner selects each
output chunk from 8 x READ_AHEAD_CELLS slots, so 1,024 output bits each pick
one of 8, 16 or 24 inputs. The read-ahead buffer is 1,024 flops per cell of
READ_AHEAD_CELLS.

The tail-offset loop runs from the register file's read (240 ps with the 10%
derate) through the bypass and the offset adder back to the read address, and
fits in one cycle. Every figure that rests on a macro's timing is an estimate,
because the macro Liberty is typical only (clock to output 218 ps, setup and
hold 50 ps at every corner), and timing through macros carries the 10%
derate.

Floorplan
---------

The outline is a 2:1 rectangle with its long side north, sized for 48%
utilization of standard cells, taps and macros over the core. The macros
cover 16 x 16.72 x 84.0 um (22,472 um2) for data, 4 x 8.36 x 33.6 um
(1,124 um2) for links and 2 x 6.08 x 16.8 um (204 um2) for state, 23,800 um2
in all. Cell area grows from the scan netlist to routing, so the outline was
fixed at RTL freeze from a routed layout of the frozen RTL (R10, run
route-08):

========================== ==============
Routed area                um2
========================== ==============
standard cells             17,452
taps                       474
macros                     23,800
total                      41,726
core at 48%                86,928
========================== ==============

With a core margin of 2.16 um on each side, (W - 4.32)(W/2 - 4.32) = 86,928
gives a die of 423.48 by 211.74 um (89,668 um2), with its north centre on an
M5 track for ``clk``. The first estimate, 10,000 um2 of routed cells and a
375 by 188 um die, assumed the planned 50,000 cells. The RTL came out at
97,000 (see Sizing parameter).

The 16 data macros are placed in one row along the south edge, flush with the
core edge, in column order from west to east so that column c lies under chunk
group c. The two macros of a column face each other across a channel of 14 um
(see Routing demand), bank 0 mirrored with its pins east and bank 1 unmirrored
with its pins west. The row is 16 x 16.72 + 8 x 14 = 379.5 um wide in the 419
um core, which leaves about 5 um behind each pair. The channel holds the
column's bank mux, read registers and write drivers, and neighbouring pairs
stand back to back. The floorplan script places a tap in every channel row,
because rows this short get none from the stock tap step (R11). Macro
obstructions cover M1 to M4, so the crossbars cross the macros on M5 to M7.

The port registers form a band along the north edge. Between that band and the
macro row, the crossbar, the read-ahead buffer and the aligner are placed by
column, slot c above column c. The queue manager with the four link macros and
two state macros sits at the centre under the scheduler pins and the clock
root, with the macros' pin edges facing the logic. The link macros are placed
in two back-to-back pairs 60 um either side of the centre and the state macros
in one pair at the centre, each with 10 um of rows cut away in front of its
pin edge, and each register file is moved by up to seven sites so that its pin
column lies between two M5 tracks (runs/route-12.rst, route-13.rst). The cut
also reaches 10 um past both ends of the pin edge, under the band and the
macro's width, so that no cells stand at the pin corners where the escapes
turn. That took the last 415 routing violations to none (runs/route-21.rst).
The APB bridge sits at the west edge.

Routing demand
~~~~~~~~~~~~~~

The datapath band between the macro row and the port band is about 119 um
high (from 87.2 um, one halo above the macro tops, to the 3.2 um port band
under the north edge). Across it, each um of height gives 22.2 M2 tracks (six
of the seven in each 0.27 um row), 20.8 on M4 and 15.6 on M6. The grid's
via stacks from the M2 rails to the M9 straps take one M4 and one M6 track
in each row at every strap, and the cells' own pins take about half of M2,
which leaves about 1,320 M2, 2,030 M4 and 1,410 M6 tracks, some 4,760 in
all. Over the data macros only M6 is free, about 1,110 tracks in 84 um once
the macro grid's stacks are taken out.

The worst vertical cut runs between columns 3 and 4. With each rotator and
aligner select at its output column, the packer's stage-2 data crosses it
once (four chunks each way, 1,024 wires, shared by both parts) and the
aligner's two rows of level data cross it once (2,048 wires). With about 300
control and address wires that is about 3,400 wires. The first RTL built
each packer rotator as three levels of 2:1 muxes, one per part, and every
level mixes columns. Traced in route-13 (r13b), each stage-2 bit drives four
first-level muxes, and the two rotators need about 26 chunk widths (3,328
wires) at the cut, about 5,680 wires in all. The supply at the cut is also
smaller than the band's average, because the state pair stands on it
(x = 205.4 to 217.9 um) and takes M2 and M4 over 16.8 um and about half of
M6 under its grid, some 570 tracks, and the rail stacks between the pairs
take some 310 more, which leaves about 5,000. The first RTL therefore asked
for about 114% of the cut, which matches the crowding that route-12 and
route-13 found just under and over the state pair (design review G3).
Flat selects ask for about 68% by this count, but laid out they did far
worse (route-17): every output column of a flat select takes all eight input
chunks, the placer spread the two parts' selects apart, and global routing
asked for 48,364 tracks over 115% against 11,013 with the rotators as
built. The count holds only where each select sits at its own column, which
the placer did not do, so the rotators keep their three levels.

A column channel takes the column's two write parts (256 wires), its read
data (128) and about 40 address, enable and grant wires, some 424 nets,
through its top edge. A channel of width w um has 27.8 M3, 20.8 M5 and
15.6 M7 tracks for each um, less 18% under the M9 straps' stacks, about
52 w in all. At 10 um that is 523 tracks and the mouth is 81% full before
any wire of the cells inside it, which is where route-10 left 423 of its
1,265 violations. At 14 um it is 730 tracks and 58%. Wires can also come
down over the macros on M5 and M7 and enter the channel from the side on
M6, which the count leaves out. We chose 14 um. In route-12 the wider
channels also took the violations over the data macros and in the channels
and gaps from 501 to 19, although the 5 um gaps behind the pairs still
hold 770 to 949 cells each (design review G4).

Placement by column
~~~~~~~~~~~~~~~~~~~

Each column's read-ahead buffer is placed in a strip just above its macros, as
wide as the column's two macros and their channel, and the stage-2 and skid
data of chunk c are placed in a strip under the port band above column c. The
strips are regions of the placer, each as deep as its registers need at 60%
fill (flow/columns.tcl). The bank logic of each column stays in its channel,
as before. The rotator and aligner muxes, the queue manager and the head loop
are placed freely between them.

The 2,201 north pins are placed on M5 and M7 in the neighbour's
chunk-interleaved order. From the west corner come eight chunk groups, each
with that chunk's ingress fields (data, valid, start, end, bytes) and then
its egress fields. The per-beat ingress and egress signals, the scheduler
signals and ``clk`` sit at the centre between groups 3 and 4. Over the
423 um edge that is about 5.2 pins per micron. APB, resets and scan are
on the west edge.

Clock tree
----------

The clock root is ``clk`` at the north centre, and the tree reaches 18,425
clock pins: 16,204 registers in the core, 2,193 port registers in the band
along the north edge and 28 macro clock pins (the 16 data macros' ``clk``,
and ``rclk`` and ``wclk`` of each of the six register files). The ``pclk``
tree reaches the 61 flops of the APB bridge and its reset synchronizer. Insertion must stay within
350 ps at SS for every flop and macro clock pin of either clock, with 80 ps
of skew over all of them within a clock, and the port registers must sit
within 47 ps of their mean. Macro
inputs need 50 ps of hold, so the macro clock pins may come early within the
80 ps, which keeps hold buffers under 10% of the cell area. Paths from macro
outputs into early port flops at the fast corner carry the remaining hold
risk. Insertion within 350 ps needs SLVT clock buffers, and SLVT stays under
28% of all cells: after the last repair on the routed layout, SLVT cells
with 30 ps of setup slack to spare turn back into LVT until SLVT is 26% of
the cells (``flow/vt_recovery.tcl``). Hold repair from the tree on may take
the hold buffers HB1xp67 to HB4xp67, which the platform's list of cells
not to use bars with every other fractional-drive cell.

The flow builds the tree builder's own tree from ``clk`` with the settings
of runs/clock-03.rst and a skew bound of 30 ps. At the first bound of 50 ps,
registers a few microns apart could part at the tree's second level, and
the worst paths of route-27 lost 50 to 66 ps to their clocks; at 30 ps
(route-28) setup on the routed layout went from -24.2 to -9.8 ps. Late in
the repair on the routed layout, the macro clock pins and the registers
that still miss setup get clock buffers of their own (``flow/macro_clocks.tcl``,
``flow/register_clocks.tcl``), within the insertion limit, and a third
round does it again when setup still fails. The builder hangs each clock
gate on a leaf buffer like a register, so the gate and its own subtree come
on top of a full tree: every routed round first moves a gate whose
registers come after 345 ps one level up the tree, to the input of the
buffer that drove it, which takes about 30 to 40 ps off them
(``flow/late_gates.tcl``), unless a register behind it would then come
more than 70 ps before that target. We planned a top level of our
own for it, described
below: an H-tree from ``clk`` to taps over the core, clock gates copied and
placed so that each serves one tap region, and the builder's trees first
below the gates and then below each tap. With ``CLOCK_TRUNKS = 1`` in
``flow/route.mk`` the flow builds it. It beat the builder's tree on the
placement of trial i10, but on the placement of the current head loop it
gave 402.9 ps of insertion and 115.6 ps of skew on the routed layout,
against 378.9 and 77.6 ps for the builder's tree (runs/clock-04.rst, trial
k1), so it is switched off.

Trunk stage
~~~~~~~~~~~

Every trunk net carries double spacing (``clock_trunk``) and runs on M5 to
M7. The rule keeps the least width, because M5 to M7 allow no width between
the least one and five times it, and the router wrote a doubled width at the
least width without its spacing. ``make clock-stage`` routes and extracts
chains of equal stages on a small layout of their own and times the middle
stage at SS with the flow's late derate of 1.05. The stages may use M6 and
M7 alone, so a horizontal stage runs on M6 and a vertical one on M7, in each
layer's own direction, and the two differ by 1.5 ps at most.

============ ============ ============ ============ ============ ============
Stage        60 um        90 um        120 um       150 um       200 um
============ ============ ============ ============ ============ ============
BUFx16f      24.2 / 17    28.8 / 25    34.4 / 36    40.7 / 48    52.9 / 75
BUFx24       28.6 / 18    33.4 / 26    39.1 / 36    45.5 / 48    58.1 / 74
============ ============ ============ ============ ============ ============

Each entry is the delay from one buffer's input to the next one's and the
slew at that input, in ps, for a horizontal stage. The BUFx16f stage is the
faster of the two, since the larger input of the BUFx24 loads the stage
before it. The stage length is 150 um of BUFx16f, about 40 ps, where the
slew at the next buffer stays under 50 ps. At that length the trunk costs
0.27 ps per micron, against 0.40 ps at 60 um. These are least-width wires
alone on an empty layout, with one load and no power grid, and the flow's
estimates (``flow/wire_rc.tcl``) on the placement and the global routes read
them 6 to 12 ps slower at 150 um. In the tree a stage is slower. A node
drives four BUFx16f inputs, its wire couples to neighbours, and a horizontal
M6 wire steps between two tracks at every M9 strap, past the via stacks of
the core grid. On the final layout of trial a in runs/clock-05.rst a centre
stage of 105 um on M6 takes 54 to 55 ps, and the root stage of 101 um on M7
takes 38 ps.

Top level
~~~~~~~~~

The core is cut into 8 by 4 tap regions of 52.4 by 51.8 um. The H-tree
halves the core across its long side at its centre, cuts each square half
into four blocks of 2 by 2 regions, and gives each block a tap for each of
its regions at the block's centre. Once the head loop's macros share a tap
(see below), one region is left without clock pins, so the tree has 31
taps. Every branch has a driver of its own at the point where it leaves, so
that no stage drives more than one branch of wire. The longest branch
(105 um) stays under the stage length, and the top level needs no
repeaters.

=================== ========= ============== ============= =============
Level               Drivers   Wire           Budget (ps)   Trial i (ps)
=================== ========= ============== ============= =============
port and root       1         101 um (M7)    45            46.9
centre              2         105 um (M6)    40            43.7
half                8         104 um         40            44.9
tap                 31        into the tree  25            27.9
tap tree            builder   two levels     70            79.2
clock gate          1         local          25            32.5
gate leaf           builder   local          30            42.1
total                                        275           317.2
=================== ========= ============== ============= =============

The budget is the plan at SS with derates. The last column is the latest
clock pin of trial i of ``runs/clock-04.rst`` (a data register of a store
entry in column 4), timed on the global routes. A gate pad, where a gate has
one, adds about 20 ps. The 45 ps from the budget to 320 ps are for the pads
and for the growth from the global routes to the extracted wires, and the
30 ps from there to 350 ps for the later macro clocks of the routed repair
(``flow/macro_clocks.tcl``). On trial i every level runs over its budget,
by 2 to 12 ps, and the whole by 42 ps.

Clock gates
~~~~~~~~~~~

Each clock gate is placed at the centre of its registers. A gate whose
registers lie in more than one tap region gets a copy for each region with
at least 16 of them, and fewer join the nearest group. A group over 120
registers or longer than 30 um is cut along its long side. A copy takes the
same enable, test enable and clock as its gate. On the placement of trial
i10 the 77 gates of ``clk`` became 260. The builder then grows each gate's
subtree on its own, and the gates that come more than 12 ps before the
latest tenth get pad buffers (BUFx12f) between the gate and its subtree.
The gates of ``pclk`` get their subtrees in the same step. After that the
gates, the registers on ``clk`` and the macro clock pins hang from the tap
of their region, and the builder grows one tree below each tap with the
gates as sinks. The link and state macros of the head loop capture from
each other, so their clock pins share one tap. Finally each tap whose latest
clock pin comes more than a pad (25 ps) before the latest of all gets pads
(BUFx4) ahead of it, and a macro clock pin more than 55 ps before the latest
gets pads (BUFx12f) up to that gap. Skew grows by about 17 ps from the
tree's estimate to the global routes, and the 55 ps leave that and some
margin within the 80 ps.

Every net above the leaves (nets that drive only buffers and clock gates,
and the nets of the trunk buffers) gets the non-default rule after the tree
is built, and the global router keeps these nets on M5 to M7.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, horizontal straps on M8
and vertical straps on M9, via stacks down to the rails, and a macro grid down
to each macro's M4 supply pins. Static IR drop must stay within 2% per rail,
12.6 mV at 0.63 V, with the macros loaded at 3 mW (data) and 1.5 mW (register
files), 57 mW and about 90 mA in all. The standard-cell load comes from the
workload run's activity. The macro loads are estimates and the drop is
estimated from them. The slice is flat, so the 2% is all its own, and at chip
level the drops of the levels add (see "Integration notes").

The M8 straps of the macro grids are 0.544 um wide, since the M6 pads of
their via stacks take the strap's width and the rules allow at most 0.64 um.
The sign-off run of route-08 gave each state macro about 7 mW, not 1.5, and
on the link macros' grid the tail state macro dropped 52.7 mV. The state
macros therefore have a grid of their own, with M5 straps every 1.2 um and
M8 straps every 2.24 um. An estimate on the floorplan (macro loads as in
that sign-off run, its sheet resistances, the M9 straps as sources) gives
8 mV at the state macros, 11 mV at the link macros and 5 mV at the data
macros. It leaves the cells' own current out, which that sign-off run put
at 5 mV or less.

Model checking
--------------

Cell ownership and per-queue order across the two pipelines are the block's
main job, so two Murphi models check them. ``make model`` in ``model/`` runs
both with rumur, whose C output is compiled at -O3 -mcx16. It installs
Debian's rumur when the command is missing and stops with a message if that
fails. Idle fields (empty channel and FIFO entries, the cells and words of
free cells, empty pipeline stages) are undefined, and a read of an undefined
value is an error, so a read of a freed cell or of a slot never written is
caught as well.

``cell_ownership.m`` has the events as messages. The queue manager offers a
free cell as the packer's spare (allocate), the packer sends appends and
closes to the store and commits to the unpacker, the scheduler sends dequeue
requests, the unpacker reads the chunks of a packet (depart) and sends the
free of the cell its head leaves. Every channel is a FIFO of two entries, and
a message that a state does not expect is an error. The model has two queues,
three cells of two chunks, packets of one or two chunks and a reserve of one
free cell. It checks that each cell on a queue's list is owned by that queue
alone, that an owned cell stays on its queue's list until its free is sent,
that the tail is open and that the free count matches. A free must name a
closed cell of its queue whose chunks have all left, and each chunk that
leaves must be the expected chunk of the expected packet of its queue. A
liveness property requires that the buffer can drain from every state, which
covers deadlock.

``pipelines.m`` fires one rule per clock cycle, with the ingress beat and the
dequeue request as its inputs. It has two queues, six cells of two chunks in
two banks, two columns (four data macros), one link macro per bank with a
deferred register, two spares per bank, beats of two chunks and packets of
one to three chunks. The tail state, head state and link memories are read
with one cycle of latency and return the old word on a read during write. The
model follows the RTL in these parts:

* stages 2 and 3 of the packer with the tail bypass, the tail write buffer
  and the cell closes of each beat,
* the data macros with the two-slot ring, its grant order, the due rule and
  ``write_stall`` of Store arbitration, with ``DEADLINE`` at 4,
* the commit five cycles after stage 3, and the report pushed one cycle
  earlier into a report FIFO whose output register feeds the scheduler,
* U1 to U3 of the unpacker, that is the count check, the head context of U2
  with the forward from U3, the last-written register and the close records
  (the last two of each queue, with the drop of a cell's older record when
  the cell comes back), and the walk of U3 one cell a cycle,
* the column request FIFOs, a data FIFO of one chunk per column, the egress
  check, the free-pending FIFO and the allocator.

It checks ownership at every allocation and free, data and order at egress,
the tail write buffer and the report FIFO against their depth, and the
departures against each cell's packet count. Every deferred data write must
reach its macro within ``DEADLINE`` cycles of its beat and is never
overwritten. A next cell that U3 holds must be the one in the head cell's
link word, and a close record that U2 or U3 uses must name the cell's current
next cell. The scheduler requests a queue only after its report has left the
report FIFO, and a request that finds no committed packet is an error, so a
report that overtakes its commit is caught. A state in which no input changes
anything is a deadlock, and rumur reports it.

The model's own two queues rarely leave two writes waiting in a data macro
while reads arrive, so the model runs twice. The second run adds reads and
writes of other queues' chunks on one data macro (bank 0, column 0), chosen
freely in every cycle, and the ring must fit them in with the model's own.
Such a write takes a part of the beat that does not write that macro, and it
lands nowhere. Cover statements name the events that each run must reach: a
read granted over two waiting writes, a read refused for a due entry, the
oldest entry forced out for the younger one, a write stall, a write landing
at its deadline, a report waiting behind the FIFO's output register, next
cells taken from close records in U2 and U3, a record dropped when its cell
comes back, a head forwarded to the next request and a walk along a next
link. A cover that is not hit fails the run. Each run counts the covers that
only the other can reach as hit.

======================================== ========= =========== ===== ========
Run                                      States    Rules fired Time  Result
======================================== ========= =========== ===== ========
cell_ownership                           5,019,840 16,257,216  69 s  no error
pipelines, 28 cycles                     4,792,962 12,897,227  103 s no error
pipelines with other traffic, 18 cycles  2,164,195 11,035,971  99 s  no error
======================================== ========= =========== ===== ========

The times are from one ``make model`` with four threads on the team's
development machine (15 cores, 47 GB), while other jobs kept its load average
between 3 and 8. Compiling the three verifiers took about 70 s more. The
pipeline counts vary between runs, because rumur's threads do not explore in
strict depth order. For the same reason a bounded run can leave a state
within its bound unexplored, when a thread first reached it at the bound by a
longer path.

The pipeline model is explored only to 28 cycles after reset, and to 18 with
the other traffic, so that both runs fit into five minutes. An earlier and
smaller version of the model did not finish its full state space in ten
minutes on two threads even with two packets in flight. At 28 cycles cells are
freed and taken again by the same queue and up to three packets are in flight,
and every counterexample below came within 25 cycles. Longer runs on the same
machine found no error either: 6,558,604 states to 30 cycles alone (168 s) and
3,744,805 states to 20 cycles with the other traffic (179 s). The bounded
model has no liveness property, because states at the bound have no
successors, so it finds deadlocks but not livelocks.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The pipeline model found F1 (see "Design review"). A request that waits in U2
for more than one cycle holds a head word that is older than the
last-written register covers. With requests for queues 1, 0 and 1 back to
back, where the request of queue 0 needs the extra link read, the third
request started from a cell that the first had already freed, and the model
stopped on a read of the freed cell's link word. The RTL fixes it by keeping
the newest context of the waiting request in a register of U2, and the model
does the same.

With four cells (two per bank) and a reserve of one cell per bank, the
pipeline model deadlocked after 15 cycles. A three-chunk packet was admitted
on counts that did not yet show the cells taken by the beat ahead of it, and
later needed a cell of a bank whose other cell held the packet's own first
chunk, so no free could ever come. The reserve must cover the cells of the
beats in flight as well as the packet's own. In the design this is the term
of 4 in the reserve of 40, and the model now uses two cells per bank in six
cells. With six cells and a reserve of one, no deadlock turned up within 15
minutes of search, which leaves that question open at this size.

The two-entry ring with its due rule, the five-cycle commit and the close
records gave no counterexample in either run, so no bench case came from
them.

The commit has more margin than its rule suggests. A request that passes the
count check reads its head state one cycle later, the link words two cycles
later and its first data four cycles later, and a due entry keeps the read
off its macro in the cycle in which it lands. With the commit two cycles
after stage 3 and the report one cycle after it, the run to 28 cycles found
no error (``make commit-margin`` in ``model/``, 13,562,338 states in
362 s). A commit one cycle earlier therefore breaks no rule that the
model checks, and it has no row in the table below. What the five-cycle
commit must keep is its order with the report, since a report that arrives
before the count lets the scheduler ask for a packet that is not yet there.

We also checked that each model fails when a rule it relies on is removed.
``make model-broken`` applies each pipeline row to a copy of the model, runs
it with the bound of its run and fails unless the run ends in the row's
error. The cycle counts below are from one such run and can differ between
runs. The message model's row comes from an earlier edit of that model and is
not rerun.

============================================ ==================================================
Rule removed                                 Counterexample
============================================ ==================================================
commit waits for the store's writes          the unpacker crossed out of a cell whose close
(message model)                              was not yet written, at 326 states
last-written word in the tail bypass         two packets of one queue with one idle cycle
                                             between them were placed in one slot, and the
                                             departures differed from the cell's packet count
                                             at 11 cycles
U2 keeps the newest context while it holds   F1 again, a read of the freed head cell's link
                                             word at 15 cycles
report FIFO with one waiting entry, cut to   overflow at 8 cycles
none
due rule one cycle late (oldest at age 4,    a deferred write missed its deadline at 7 cycles
younger at age 3)
oldest entry forced out for the younger one  the younger entry missed its deadline at 7 cycles
``write_stall``                              a new write took the slot of a waiting one at
                                             5 cycles
room for the new writes in the read grant    a new write took the slot of a waiting one at
                                             4 cycles
report pushed one cycle earlier, two before  a request found no committed packet at 10 cycles
the commit
close record dropped when its cell comes     queue 0 took cell 0 back when cell 4 closed, its
back                                         head entered cell 0, and the kept record of
                                             cell 0 gave cell 4 as the next cell, at 25
                                             cycles
============================================ ==================================================

At most one report waits behind the report FIFO's output register, so one
waiting entry is the smallest safe depth. Reports follow execution by a fixed
four cycles and stage 3 executes at most one beat a cycle. A beat ends two
packets only when the beat before it left a packet open, and the beat after
a beat with two ends can end only one, so the wait never grows past one. The
design keeps four entries and still counts the FIFO in the ingress ready.

Data bank unit test
~~~~~~~~~~~~~~~~~~~

``make bank-test`` runs one ``pb_data_bank`` with the macro and clock gate
models in the simulator for 200,000 cycles of random beats, reads and stalls
from the rest of the slice (``tb/pb_data_bank_tb.sv``). A held beat keeps its
writes and a waiting read keeps its row, as in the slice, and every thousand
cycles the test draws new loads of writes, reads and stalls. A reference in
the testbench applies the grant order and the due rule of Store arbitration
to a list of waiting writes of its own, and every cycle it is compared with
the read grant, ``write_stall`` and the macro's port. The testbench also
checks that every write reaches the macro within four cycles of its beat and
in order, and that every read returns the last data written to its row.

With seed 1 the run took 114,522 writes, of which 98,778 were deferred, and
56,325 reads, 18,583 of them over two waiting writes. It saw 20,819 write
stalls and 10,426 reads refused for a due write, and the longest wait of a
deferred write was four cycles, which the test requires. It runs in under a
second. ``make bank-test-bad`` runs it on a bank whose due rule for a full
buffer comes one cycle late, and the test fails at cycle 193 on a read grant
that the reference refuses.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* The tail bypass includes the word written at the edge at which the tail
  state was read. Stage 3 and the write buffer alone miss a start that comes
  one idle cycle after its queue's previous end.
* A cell counts as closed when its count is nonzero. Neither model has a
  separate closed bit.
* A dropped packet leaves no trace past stage 2, and spares are taken in
  stage 3, so a dropped packet never holds a spare.
* In the message model, data and marks travel as one append message, and the
  unpacker reads the link words directly. The store's promise to the commit
  is modelled as no write of the packet still being in the channel.
* Sequence numbers are modular. The ingress source of the pipeline model keeps
  at most two unfinished packets per queue and three in all, so three numbers
  suffice.
* In the pipeline model a commit counts from the cycle after its pulse and a
  request is checked in the cycle after the scheduler makes it, as in the
  design.
* A beat that waits for a spare still presents its writes, to a cell of the
  right bank, so that they take part in the read arbitration.
* Another queue's read on the macro with other traffic comes only while the
  column has no read of its own waiting, because the column has one read
  request a cycle.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out banks, pipelines, limits and dropped packets
(a dropped packet changes no state there), and the unpacker takes one packet
at a time. The pipeline model leaves out the ingress port register and skid
(a beat enters stage 2 directly), the request FIFO in front of U1 (U1 holds a
request while U2 is busy), the aligner's beat building (chunks leave in
stream order, two a cycle), limits and occupancy, malformed input, byte
counts and requests for empty queues. It has one link macro per bank, which
makes link collisions more frequent than in the design and leaves out the
choice of a new cell's half, column request FIFOs
of two entries, a data FIFO of one chunk per column and a free-pending FIFO
of two entries. Its allocator has two spare slots per bank, taken in slot
order and refilled with the lowest free cell, in place of the spares of the
link macros' halves, and it frees a cell in the cycle in which the cell's last
read is granted, two cycles earlier than the design. Other queues' traffic
reaches one data macro, and only in the second run. These parts are covered by
the bench runs.

Test cases from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a directed case of the bench.

* ``+test=back_to_back``, stale head while waiting (F1): store two 64-byte
  packets in queue 1. In queue 0, dequeue a 96-byte packet while its cell is
  still open, so that the head state has no valid next, then store a packet
  that crosses into the next cell. Request queue 1, queue 0 and queue 1 on
  consecutive cycles. Both packets of queue 1 must leave intact and in order,
  and ``ERROR.COUNT`` must stay clear. Repeat with the queues swapped.
* ``+test=back_to_back``, tail read during its write: send a one-chunk packet
  of queue 2, one idle ingress cycle, then a packet of queue 2, and repeat
  with zero, two and three idle cycles. Both packets must be stored one after
  the other in the cell and leave intact.
* ``+test=limits``, reserve with beats in flight: hold every queue but one,
  bring one bank down to 41 free cells, then send a 9,216-byte packet directly
  behind a beat that takes two cells of that bank. The long packet must be
  stored whole or dropped whole, ``ingress_ready`` must not fall for lack of
  cells, and ``FREE`` must read 240 per bank after draining.
* ``+test=reuse``, dequeue racing the close: request a packet in the first
  cycle after its report, where the packet ends at offset 7 of a cell that
  the head entered while it was open. The packet and the next one must leave
  intact.
* ``+test=workload``, report depth: every admitted packet is reported exactly
  once and in arrival order, and a probe on the report FIFO shows at most two
  entries in use.

Sizing parameter
----------------

READ_AHEAD_CELLS sets the read-ahead buffer (1,024 flops a cell) and the
aligner's width (8, 16 or 24 slots), so it moves the cell count most. The
rule was to take the value nearest 50,000 cells among those at which the
workload run meets the line rate. Only 3 meets it, so READ_AHEAD_CELLS is 3.

With one cell, egress loses a cycle at each cell crossing behind a mid-cell
head. A stream of 75-byte packets (five chunks of a cell's eight) crosses a
cell boundary 0.625 times a packet, so it would take 1.625 cycles a packet
instead of one and fall to about 1.0625 GHz / 1.625 x 95 bytes x 8 =
497 Gb/s. We expected two cells to be enough, but with traffic over 32 queues
refused reads and heads without a known next cell cost more than the second
cell could absorb (F2 in "Design review").

The first three rows were synthesized before the two-entry write buffer, with
one deferred register per data macro and a two-cycle deadline. The egress
figures at 1 and 2 were measured one step earlier still, with close records
but before the deadline. The two-entry buffer adds about 7,300 cells and
2,256 registers to the store, so the last row is the value at 3 plus that
increase, not a synthesis of the whole design. The earlier figures are
recorded in ``runs/sizing.rst`` and ``runs/workload-rate.rst``.

================ ========= ======= ========================= ======
READ_AHEAD_CELLS Registers Cells   Egress at 75 B, 32 queues Chosen
================ ========= ======= ========================= ======
1                13,898    78,084  421.7 Gb/s
2                14,962    83,447  680.0 Gb/s
3                16,026    90,700  776.9 Gb/s
3, two entries   18,282    98,000  803.4 Gb/s                yes
================ ========= ======= ========================= ======

The buffer added 26.5 Gb/s at 3, far less than the 120 Gb/s by which 2 falls
short of 800 Gb/s, so no smaller value is expected to reach the line rate.
Every value is well above the planned 50,000 cells. The registers alone exceed
the plan's 13,000, and the 8:1 and rotator muxes of the 1,024-bit paths
account for most of the rest, so the planned size was an underestimate and
nothing was padded or cut to meet it.

The first synthesis at 3, 97,146 cells, is the planned size from here on.
The specification's ceiling is twice that, 195,000 cells, and the frozen
outline is a goal of its own (89,600 to 89,700 um2 of die).

RTL freeze
----------

The RTL is frozen as of commit 7bb0565, and the outline in Floorplan comes
from a routed layout of that RTL. A later change needs a reason from a
report, a review or a failing test; its reason, its runs and its proof are
in the run records (runs/rtl-changes.rst). The outline stays as frozen.

The RTL differs from that of commit 7bb0565 in four places:

* ``pb_head_loop`` builds the link read address as described in "Unpacker
  pipeline and head loop" (design review G2). Every register and the cycle
  behaviour are those of the frozen RTL, and ``make equivalence-rtl`` proves
  the two equal.
* ``pb_placement`` takes the length limit of the packet in progress from its
  stored length: the limit at chunk i is a stored length of 575 - i. A
  packet that starts in the beat cannot reach the limit within it, so this
  agrees with a compare of the running length for every input, and ``make
  equivalence-rtl`` proves it.
* The packer takes a single new cell from the upper half of its bank when
  the lower half's link macro holds a deferred write (Allocator and frees,
  design review F5).
* The registers' error flag has no reset and loads with the read data, so an
  access answered across a core reset keeps ``apb_pslverr`` (F6).

The last two change function and cannot be proved equal to the frozen RTL;
the bench, coverage and mutants of the sign-off run check them.
