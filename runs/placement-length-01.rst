placement-length-01: the packer's length limit off the chunk scan
================================================================

Reason
------

signoff-07 (commit 60460cc) left setup 2.8 ps short at SS from the
packer's ingress port register ``port_control[40]`` (``ingress_start[0]``)
into its placement register ``control[111]``. route-29 shows that logic is
the largest share of that path (27 gates, 636 ps of the 941 ps period) and
that no clock can mend it: the launching port register is already among
the earliest, and ``control[111]`` launches into column 0's data macro
with -1.1 ps. This record is the written reason for the RTL change below
under the freeze.

Change
------

``pb_placement`` scans the eight chunks of the head beat in order. For a
chunk of a packet in mode active it added one to the running length and
cut the packet where that length reached ``MAX_PACKET_CHUNKS`` (576)
without an end. The mode, the part and the positions of every later chunk
waited for that compare, behind the additions of the chunks before it.

Now the limit at chunk i is ``packet_length == 576 - 1 - i``, taken from
the stored length of the packet in progress alone, and the scan cuts only
when no new packet has started in the beat. The two forms agree for every
input:

- without a new packet in the beat, every chunk up to i that the scan
  takes in mode active adds one (the scan stops for good at the first
  invalid chunk and after a second start), so the length at chunk i is
  ``packet_length + i + 1``, modulo 1024 as in the adder;
- a packet that starts in the beat holds at most 8 chunks of it, so its
  length cannot reach 576.

No register changed. The running length still gives the end length and
the stored length.

Proof and checks
----------------

- ``make equivalence-rtl REFERENCE_COMMIT=7bb0565``, the synthesized
  netlist against the frozen RTL: EQUIVALENT (registers free, not paired
  one to one, ``scan_en`` held at 0, the 22 macros compared at their
  pins), in about a minute.
- Synthesis: 95,216 cells against 99,107 at commit 60460cc, worst slack
  of synthesis's own estimate -336.6 ps against -351.3 ps. The 3,891
  cells were the length compares behind the additions.
- The sign-off command's design, size and bench checks on the new RTL
  (``signoff run --only design,size,bench,coverage``) and the whole run
  signoff-08 give the function's figures; see runs/signoff-08.rst.

At placement
------------

The same flow at four threads, on the placement after its timing repair,
ideal clocks, wires estimated from the placement (``3_6`` database):

======================================== ============= =============
Figure                                   60460cc       0045662
======================================== ============= =============
worst setup (ps)                         -45.7         -32.2
setup TNS (ps)                           -710.0        -555.3
``port_control`` into placement (ps)     -45.7         -1.5
``control[111]`` (ps)                    -43.0         +10.0
``packet_offset[2]`` (ps)                -45.7         not among the
                                                       worst 8
``skid_control`` into placement (ps)     -3.3          +27.5
cell area after repair (um2)             16,899        16,975
======================================== ============= =============

The worst paths at placement are now the packer's byte counts
(``control[72]``, ``packet_length[4]`` to ``bytes[0][8]``, -32.2 ps,
28 gates through the running length) and the aligner's ``plan_bytes``
(-28.4 ps from ``take_count[5]``).

A second step (trial p2) took the end length of each chunk in the same
way: the stored length plus i + 1 for the packet in progress, and i + 1
less the start chunk for a packet that starts in the beat. It was proved
equal to the frozen RTL as well, and synthesis's own estimate went from
-336.6 to -203.6 ps, but with 99,617 cells, and at placement it lost:
worst setup -74.8 ps (the aligner's ``chunk_data[99]``), TNS -773.1 ps,
and ``port_control`` into the placement registers back at -62.3 ps
(``control[103]``). Synthesis built the scan's mode chain anew around the
parallel adders. The step is not kept.

What failed or went unchecked
-----------------------------

- The byte counts still take the running length through the scan; the
  second step above, which took them off it, lost at placement.
- The placement figures are one run at four threads on one seed. p2 shows
  that synthesis and placement can move these paths by 40 ps either way
  for a small change of the RTL, so part of the gain of this change may
  be of that kind; the whole run signoff-08 judges it on the routed
  layout.
