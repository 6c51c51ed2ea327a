area-slots: read-ahead slots filled in place (reverted)
=======================================================

Per-unit synthesis of commit a9c0032 (90,700 cells) showed that every register
costs about two cells here, since the only flops allowed have an inverted
output, and that the 20,007 AO32 cells are the library's two-to-one
multiplexer: the two 1,024-bit rotators of the packer, the aligner's two
rotations, the shifting read-ahead FIFOs of the eight columns and the 32:1
read multiplexers of the per-queue arrays.

======================= ======== =========
Unit                    Cells    Registers
======================= ======== =========
pb_packer               19,750   3,891
pb_store                22,251   3,660
pb_unpacker             41,039   7,528
pb_registers            3,879    884
pb_apb_bridge           182      81
======================= ======== =========

The largest saving without a change of function was in the read columns:
read data written straight into the free slot after the oldest entry, with
the aligner's two levels picked through an oldest pointer, so that taken
entries no longer move. Synthesis of one column went from 2,152 to 1,557
cells (4,760 over eight), and every testbench run gave the same figures and
the same cycle count (commit 36154cd).

The equivalence check of the placed netlist with the RTL then ended
undecided after its 20-minute budget, where the check of the previous commit
had passed in about two minutes. Its diagnosis named no real difference (the
points it listed are the APB read-data flops, whose stored value is the
complement of the RTL's), and with the reset named it was still searching
after six minutes. Since CI must prove the placed netlist, the change was
reverted (commit 7bb0565). It can come back once the check is given what it
needs for the pointer form.

Other savings found but not tried: storing the link memory's deferred masks
as their ten distinct bits (about 900 cells, but one gate then drives 13
mask pins and the estimate lost 57 ps), a 12-bit packet count per queue
(about 200 cells), one adder per queue in the dequeue port (about 800), and
one priority encoder per half in the allocator (about 2,000, but it changes
which cells are handed out).
