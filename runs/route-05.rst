route-05: faster clock gates and SLVT clock buffers
===================================================

In route-03 the latest flops, the deferred-write entry of one data bank,
met the clock 402 ps after the edge at SS. Their clock passes six buffers,
one of the RTL's clock gates and the gate's own tree. The gates are the kit's
smallest RVT ones (ICGx1_ASAP7_75t_R), and each drives a tree of its own, so
one gate took 40 to 66 ps:

.. code-block:: text

   clkbuf_leaf_8_clk/Y (BUFx12f_ASAP7_75t_L)                               1098.2
   u_store.g_column[3].u_column.g_bank[1].u_bank.g_entry[1].u_gate.u_cell/GCLK
                                               (ICGx1_ASAP7_75t_R)   66.2   1164.4
   clkbuf_0__020929_/Y (BUFx16f_ASAP7_75t_L)                         36.1   1200.6

Before the tree is built, the 79 clock gates now become ICGx4_ASAP7_75t_SL,
which has the same pins and function, and the tree is built of SLVT buffers
(BUFx4, BUFx8 and BUFx12f, BUFx16f at the root) in place of LVT ones. The
rest is as in route-03.

============================ =============== ===============
After the tree (SS)          route-03        route-05
============================ =============== ===============
port registers, min to max   340.9 to 367.9  271.5 to 291.7
port registers from mean     14.9            10.9
macro clock pins             344.1 to 377.3  279.2 to 315.6
other flops                  333.8 to 401.9  265.4 to 329.8
insertion                    401.9           329.8
skew                         68.1            64.4
hold buffers (area)          7,835 (4.0%)    5,786 (3.0%)
SLVT cells                   12.5%           14.2%
WNS                          +10.1           +10.0
============================ =============== ===============

On the global routes the leaf nets run on the lower layers, and the tree
reads later than its estimate on M5, by 65 to 67 ps at the latest flops in
both runs:

============================ =============== ===============
After global routing (SS)    route-03        route-05
============================ =============== ===============
port registers, min to max   365.6 to 409.6  298.9 to 334.9
port registers from mean     24.7            19.5
macro clock pins             383.3 to 423.8  326.8 to 381.6
other flops                  366.2 to 469.0  299.6 to 394.9
insertion                    469.0           394.9
skew                         103.4           96.0
WNS / TNS                    -8.1 / -21.6    -47.1 / -69.0
hold SS / FF                 +13.4 / +7.7    +20.5 / +7.0
hold buffers (area)          11,877 (5.8%)   9,435 (4.7%)
SLVT cells                   16.7%           17.1%
overflow, tracks             2               1
============================ =============== ===============

The worst setup path now runs from the unpacker's column 3 into the
aligner, with the launch clock at 357.3 ps and the capture clock at
259.6 ps (early, derated), so it is lost to skew rather than to logic:

.. code-block:: text

   u_unpacker.g_column[3].u_column.oldest[1]            clock 357.3 ps
   u_unpacker.u_aligner.g_chunk[0].chunk_data[47]       clock 259.6 ps, slack -47.1 ps

Detailed routing on this run went from 63,322 violations to 1,559 in four
rounds and stopped as in route-03. Of the 1,522 in its report, 782 lie
around the east pair of link macros again, and 385 along the top of the data
macro row between x 180 and 240 um.

The macro clock pins are now the latest group on the global routes (mean
353.8 ps against 315.4 ps at the port registers), which is the opposite of
the plan, where they come early to spare hold buffers into the macros. The
change is kept for the insertion. The skew and the macros' place in the
tree still need the trunks of the plan (a trunk of its own for the port
registers and for the data macros' clock pins), which this run does not
build.
