sizing: READ_AHEAD_CELLS and the cell count
===========================================

READ_AHEAD_CELLS sets the depth of each column's read-ahead FIFO (1,024 flops
a cell) and so moves the cell count most. It is to be set to the value that
comes nearest 50,000 cells among those at which the workload run meets the
800GbE line rate. We synthesized the RTL of commit 2793fc5 at each value with
the project's synthesis script (slow corner, registers kept), and took the
75-byte workload figures from runs/workload-rate.rst.

================= ======== =========== ================= =========================
READ_AHEAD_CELLS  Cells    Registers   Estimated miss    Egress at 75 B, 32 queues
================= ======== =========== ================= =========================
1                 78,084   13,898      140 ps            421.7 Gb/s
2                 83,447   14,962      141 ps            680.0 Gb/s
3                 90,700   16,026      134 ps            776.9 Gb/s
================= ======== =========== ================= =========================

No value met the line rate in every phase with that RTL. After the store got
two deferred entries per data macro (commit f635f32), the design at 3 gives
97,168 cells and 18,458 registers (commit 7bb0565) and meets the line rate in
every phase (803.4 Gb/s at 75 bytes). With the same RTL at 2, the workload
gave 794.6 Gb/s at 75 bytes and 801.3 at 81/129 bytes, so it misses. That
build was simulated only, not synthesized. READ_AHEAD_CELLS therefore stays
at 3, the only value at which the workload meets the line rate.

The design is far from the planned 50,000 cells at every value, with 78,084
even at one cell of read-ahead. The
register count alone (about 14,000 to 16,000 against the plan's 13,000) and
the 8:1 and rotator muxes of the 1,024-bit paths account for most of it, and
keeping every register for the sign-off's register matching adds a few
percent. The plan's 50,000 is an estimate, and nothing was padded or cut to
meet it. The synthesis estimate of the clock miss is before placement repair,
which closes it (runs/place-10.rst).

The 75-byte figures at 1 and 2 were measured with a playout delay of two
cycles in the aligner, which had no effect on the rate at 3 (753.1 Gb/s with
and without it), on the RTL of commit 5deec29.
