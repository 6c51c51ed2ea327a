rotator-equivalence: flat selects in the rotators and the aligner
=================================================================

The packer's three rotators per part (``u_data_rotator``, ``u_mark_rotator``
and ``u_valid_rotator``) were barrel rotators of three levels of 2:1 muxes,
and the aligner's rotation into the beat indexed its two rows by the rotate
amount plus the chunk, which synthesis also builds as a log shifter. Every
level mixes columns, so each packer part needed about 14 chunk widths of wire
across the cut between columns 3 and 4, where route-12 and route-13 found
more demand than tracks (Design review, row G3).

Both are now flat selects. Output slot c of ``pb_rotator`` is the OR over k
of ``slot_in[k]`` under the one-hot pick of amount c - k, and chunk j of the
aligner's beat takes row slot k under the pick of rotate amount k - j, from
the first or second row as ``plan_second[j]`` says. Ports, registers and
register names are unchanged (commits d69c64f and 3e53a9d).

Equivalence
-----------

We synthesized the new RTL and proved the netlist equal to a reference
written from the frozen RTL (``rtl/`` of commit 7bb0565), with the job of the
placed-netlist check: ``scan_en`` held at 0, both clocks named, registers
free. The scan outputs stay on both sides, since the synthesized netlist has
no chains. The same netlist was also proved against its own RTL, which
closes the chain from the new RTL to the frozen one. The failing case breaks
the reference (the aligner's first row read from level 1) and must end as
not equivalent.

.. code-block:: text

   make synth SYNTH_THREADS=4
   make equivalence-rtl REFERENCE_COMMIT=7bb0565 EQCHECK_THREADS=4
   make equivalence-rtl REFERENCE_COMMIT=3e53a9d EQCHECK_THREADS=4
   make equivalence-rtl-bad REFERENCE_COMMIT=7bb0565 EQCHECK_THREADS=4

================================ ================ ========= ==============
Compared                         Verdict          Exit      Wall time
================================ ================ ========= ==============
netlist of 3e53a9d, RTL 7bb0565  equivalent       0         36 s
netlist of 3e53a9d, RTL 3e53a9d  equivalent       0         33 s
netlist of 3e53a9d, RTL 7bb0565  not equivalent   1         8 min 27 s
with the reference broken
================================ ================ ========= ==============

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; the golden powers up in whatever state
   serves; control_rule: off (glitches on clocks and resets are not looked
   for); boxes, compared at their pins alone: 22

   Found difference for PO: egress_data[135] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

Synthesis took 56 s on four threads.

Synthesis
---------

================ =========== =========== ==================
Figure           7bb0565     3e53a9d     Change
================ =========== =========== ==================
cells            97,168      101,139     +3,971 (+4.1%)
registers        18,458      18,458      none
area (um2)       36,839.7    37,321.1    +481.4 (+1.3%)
worst slack      -419.5 ps   -355.4 ps   estimate, ideal clocks
================ =========== =========== ==================

The flat selects cost about 4% more cells and 1.3% more area. The
library's 2:1 mux (AO32) fell by 3,019 cells, while the wider AND-OR cells
AO332 and AO221 grew by 2,605 and 2,297, OR4 and OR5 by 800 and inverters by
1,437. The slack is the synthesis estimate before any repair, and its worst
path (the packer's port register to the placement offset) does not pass
through either rotation.

Function
--------

The sign-off command's function checks on commit 3e53a9d (``signoff run
signoff/packet_buffer.toml --only lock,design,bench,coverage,mutants -j 3``)
all passed, ending in ``SIGNOFF PARTIAL``, as ``--only`` leaves the other
checks out. One drawn mutant falls in the new code, a stuck bit of the
rotator's ``slot_out``, and it is caught.

================== ====================== ===========================
Check              Before (README)        3e53a9d
================== ====================== ===========================
testbench runs     12 of 12               12 of 12
mutants, all       29 of 30               30 of 30
mutants, control   20 of 20               20 of 20
lines              99.1%                  99.1% (1,033 of 1,042)
branches           98.8%                  98.8% (420 of 425)
sustained rate     805.5 Gb/s             805.5 Gb/s
dequeue latency    6 cycles               6 cycles
================== ====================== ===========================

Not checked
-----------

No layout of the new RTL has been made, so the demand at the cut between
columns 3 and 4 is still the count in the plan ("Packet buffer plan",
section "Routing demand"), not a measured figure. Synthesis may still share
logic between the selects of neighbouring columns, which only a placement
will show.
