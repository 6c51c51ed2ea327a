rtl-changes: the RTL changes after the RTL freeze, with their reasons and runs
==============================================================================

The RTL was frozen as of commit 7bb0565. This record keeps, in order, each
change tried after that, what asked for it, and what became of it. The plan
("RTL freeze") states only the RTL as it is.

Flat rotators (taken back)
--------------------------

The packer's rotators and the aligner's rotation into the beat were rebuilt
once as flat selects per output column, in place of three levels of 2:1
muxes and of indexed reads that synthesis built as log shifters, for row G3
of the design review. The new RTL was proved equivalent to that of commit
7bb0565 (runs/rotator-equivalence.rst), but its layouts asked for four times
the tracks over 115% and missed setup by 262 ps on the global routes
(runs/route-17.rst), so the change was taken back and the RTL of 7bb0565
stood.

Head loop (kept)
----------------

signoff-05 missed setup by 27.4 ps on the head loop, and route-26 put 359 to
423 ps of its worst paths into logic. The loop was rearranged in
``pb_head_loop`` (row G2 of the design review): the link read address became
an AND-OR of candidate cells, each with its own select term and macro
decode. The change keeps every register and the cycle behaviour, and ``make
equivalence-rtl`` proved the new RTL equal to that of commit 7bb0565
(runs/head-loop-01.rst). The worst link-to-link path went from -68.3 ps
(17 logic stages) to +18.9 ps (12 stages) at placement.

Length limit of the chunk scan (kept)
-------------------------------------

signoff-07 missed setup by 2.8 ps from the ingress port register holding
``ingress_start[0]`` into the placement registers, and route-29 put 636 ps of
that path into 27 gates of logic. The packer's chunk scan in
``pb_placement`` now decides the length limit of the packet in progress from
its stored length in place of a compare of the running length behind the
scan's own additions. ``make equivalence-rtl`` proved the new RTL equal to
that of commit 7bb0565 (runs/placement-length-01.rst). Synthesis gave 95,216
cells in place of 99,107.

Spare choice and error flag (kept; changes of function)
-------------------------------------------------------

Two bench cases failed on release 1.1 (design review F5 and F6). The 129-byte
workload phase over all queues ran at 778 to 786 Gb/s: every new cell came
from the lower half of its bank, so two of the four link macros took most
link writes. The packer now takes a single new cell from the upper half of
its bank when the lower half's link macro holds a deferred write, which
brought the 129-byte phase of ``+test=workload`` from 778 to 865 Gb/s
(runs/workload-rate.rst). An access answered across a core reset lost
``apb_pslverr``; the registers' error flag lost its reset and loads with the
read data, and ``+test=core_reset`` gained 15 accesses, 9 of which failed on
release 1.1. Neither change can be proved equal to the frozen RTL, so the
bench, coverage and mutants of the sign-off run stand for them. Synthesis
gave 96,631 cells in place of 95,216. The layout of the new RTL is recorded
in runs/route-31.rst; the outline stayed.
