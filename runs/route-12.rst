route-12: data by column, register file pins off the M5 tracks, wider channels
===============================================================================

Route-10 left 1,387 violations in detailed routing. Split by place
(scripts/drc_places.py), 494 stood at the channel mouths, 295 at the pin
edge of link macro 0 and 252 over the data macros:

::

  violations 1387
     494  channel mouths
     295  pin edge of u_link_memory.g_macro[0]
     252  over the data macros
      90  elsewhere
     76  pin edge of u_link_memory.g_macro[1]

Link macro 0 was the only register file whose pin column lay exactly on an
M5 track (0.000 um off it, against 0.002 to 0.024 um for the others). Its
violations were M4 spacing and shorts against the supply stripes 0.048 um
behind the pins, made by vias dropped onto the pins from M5. The channel
mouths took the write and read data of every column from the central mass,
where the placer had drawn the stage-2 data and the read-ahead buffers.

Two trials went from the same commit through detailed routing, with four
threads each:

- r12a: the column strips of flow/columns.tcl (read-ahead levels above each
  column, stage-2 and skid data under the port band), link and state
  macros moved to put their pins between M5 tracks, M8 straps of the macro
  grids at 0.544 um, and the state macros' denser grid.
- r12b: r12a with channels of 14 um in place of 10, which leaves about 5 um
  behind each pair instead of 9.

The first r12a, with strips 30 um deep, was stopped after placement. The
placer kept all other cells out of the strips, and the strips stayed
three quarters empty. The strips are now as deep as their registers need
at 60% fill.

========================= ============ ============ ============
Figure                    route-10     r12a         r12b
========================= ============ ============ ============
setup WNS, global routes  +2.8 ps      -108.6 ps    -77.3 ps
insertion / skew (SS)     392.4 / 76.1 381.3 / 70.6 371.1 / 58.1
violations left           1,387        1,287        1,539
channel mouths            494          16           62
link macro 0 pin edge     295          7            132
over the data macros      252          310          10
channels and gaps         43           191          9
elsewhere                 90           591          906
========================= ============ ============ ============

The strips cleared the channel mouths, and the pins off the track cleared
link macro 0 in r12a. The wider channels cleared the data macros and the
channels. With 9 um behind each pair the placer filled those gaps with
cells that only M6 over the macros could reach, and most of r12a's 310 M6
shorts over the macros stood beside them. In both trials the rest moved to
the centre, around the link and state macros (the worst 20 um squares at
(240, 120), (200, 120) and (260, 120) um in r12b), and setup on the global
routes fell by 80 to 110 ps. Both stopped with unrouted nets.

The worst paths at placement were the aligner's plan loop through the
read-ahead counts of the west columns, the unpacker's loop from a link read
to the next link read address, and the packer's stage-2 placement. The
first is the strips' own cost and is removed next by keeping only the data
levels in them (r13c).

Not checked: no GDS, no sign-off run. A separate try of the router's
mending command on r12b's routed database (one more pass after detailed
routing) left 4,035 violations against 3,985 before it, so it is not used.
