workload-rate: egress line rate over 32 queues
==============================================

The workload run of the testbench saturates both directions at once. With
traffic over all 32 queues, egress fell short of the 800GbE line rate at 75
bytes and at 81/129 bytes, while 1,518-byte packets, the random mix and a
single queue of 75-byte packets kept line rate. At 75 bytes egress carries one
packet start per beat, so its ceiling is 807.7 Gb/s and it may lose less than
1% of its beats. Ingress offers one packet a beat as well, so a beat lost on
egress is never made up.

Four changes were tried, each measured with the full workload run.

Close records (commit 5deec29). With one packet per queue, a queue's head
usually sat in a cell that was still filling when its head state was written,
so the next cell was unknown at U2 and a crossing packet cost a second
link-read cycle. The packer now reports each close (queue, cell, next cell)
with the commits of its beat, and the head loop keeps the last two closes per
queue. The column request FIFOs went from 4 to 7 entries and the read-ahead
from 2 to 3 cells. Probes then showed that most of the loss was elsewhere:
about 17% of data reads were refused, every one by a pending deferred write.

Playout delay (not kept). Holding each packet in the aligner for one or two
cycles after its reads were issued changed nothing (753.1 Gb/s at 75 bytes
with and without it) and cost two edges of latency. The aligner was already
more than eight packets behind the reads. The loss came from refused reads
stalling the column FIFOs, not from a lack of slack.

Deferred-write deadline (commit 2793fc5). A deferred write now waits for a
cycle without a read for up to two cycles before it takes the macro, and
packets commit three cycles after stage 3 instead of two. Refused reads fell
to 9%, now mostly from a second write arriving while one is deferred, which a
single deferred register cannot hold. Probes of experimental variants
(outside the repository) gave 792.8 Gb/s at 75 bytes with a three-cycle
deadline and 799.5 Gb/s with two deferred entries per macro.

========================== ======== ========== ======== ======== ==========
Egress, Gb/s               75 B     81/129 B   1518 B   mix      75 B, one
                                                                 queue
========================== ======== ========== ======== ======== ==========
first full RTL (8191e62)   677.0    650.9      975.8    917.0    807.7
close records (5deec29)    753.1    715.7      1020.5   953.9    807.7
playout delay, D=2         753.1    715.5      1018.1   945.4    807.7
deadline 2 (2793fc5)       776.9    772.5      1033.5   1007.3   807.7
two entries (f635f32)      803.4    829.6      1037.6   1009.7   807.7
========================== ======== ========== ======== ======== ==========

The deadline-2 row is from the sign-off bench run (``make function``) of
commit 306772d, which has the RTL of 2793fc5, and its ``FIGURE
sustained_gbps`` was 772.5. The rows above it were measured with the bench
before its last update, and the last row is described below. With READ_AHEAD_CELLS at 2 and 1 the 75-byte phase gave 680.0 and
421.7 Gb/s (close records, playout delay 2), so 3 is the only value worth
keeping.

Two deferred entries per macro (commit f635f32). The probes of the deadline
rule pointed at the single register, so each data macro now holds two
deferred writes in a ring, with a deadline of four cycles, and packets commit
five cycles after stage 3. A read now waits only for an entry at its deadline
or for a buffer without room for the cycle's writes. Every phase meets the
line rate, with ingress unchanged at line rate and dequeue latency still six
cycles. The store grows by about 7,300 cells (2,256 registers). The margin at
75 bytes is thin (803.4 against 800). The sign-off bench run of the same RTL,
with its own random seed, gave ``FIGURE sustained_gbps 805.5``.

The half choice of a single new cell (commit f137d7f, design review F5)
added a sixth phase, 3,000 back-to-back 129-byte packets over all 32
queues, on which the RTL of release 1.1 carried 784.6 Gb/s. The sign-off
bench run of signoff-14 (commit bf24a95) gave, egress in Gb/s: 75 B 805.5,
81/129 B 834.1, 1,518 B 1,050.1, mix 1,036.5, 75 B on one queue 807.7 and
129 B 865.3, with ``FIGURE sustained_gbps 805.5``.
