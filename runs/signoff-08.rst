signoff-08: the whole sign-off run on commit 0045662 (the length limit)
======================================================================

From a clean clone of commit 0045662 (an empty build folder),
``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL of placement-length-01 and built the layout to GDS with
the flow of route-28. The sign-off command was stopped by hand 56 minutes
in, once its slack check had reported, to give the machine to the next run;
the checks that were still running then (sdc, exceptions, constrained,
clocks, ir) ended in ERROR for that reason alone, and drc, mutants,
routing, goals and record, the own checks and the views were not run.

The flow
--------

Figures at SS on the flow's extraction, against signoff-07 (commit
60460cc, the same flow):

=================================== ============ ============
Figure                              60460cc      0045662
=================================== ============ ============
setup at placement (ps)             -45.7        -32.2
setup after the clock tree (ps)     -64.5        +0.4
setup, global routes (ps)           -57.6        +16.9
clock insertion, global (ps)        370.9        397.0
clock skew, global (ps)             69.2         99.3
setup after round 1 (ps)            -30.1        +0.6
setup after round 2 (ps)            -7.2         +0.5
setup, final (ps)                   -8.3         -2.1
setup TNS, final (ps)               -26.7        -3.3
hold at FF, final (ps)              +5.6         +5.6
clock insertion, final (ps)         341.3        335.7
clock skew, final (ps)              62.0         59.8
port registers from their mean (ps) 14.7         16.7
later clocks in round 2             4 macros,    none
                                    18 on 16
                                    registers
hold buffer area                    4.27%        5.54%
SLVT cells                          25.13%       26.87%
=================================== ============ ============

Every path met after the first repair round, so the second round gave no
macro or register a later clock. The router's further calls after the
second round then cost 2.6 ps.

The sign-off checks that reported
---------------------------------

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass     2 of 2
size         pass     2 of 2
design       pass     14 of 14
structure    pass     7 of 7
bench        pass     16 of 16
placement    pass     4 of 4
coverage     pass     3 of 3
grid         pass     7 of 7
equiv        pass     6 of 6
crossings    pass     6 of 6
rtl          pass     6 of 6
lvs          pass     7 of 7
gatesim      pass     24 of 24
electrical   pass     13 of 13
parasitics   pass     3 of 3
slack        open     setup -1.1 ps (func, SS) on 1 of 39,818 endpoints:
                      ``stage_data[666]`` to ``wd_in[26]`` of column 6's
                      data macro of bank 1 (the setup row was still on the
                      pending list); hold +20.2 ps at SS, +11.7 ps at TT,
                      +5.6 ps at FF
corners      pass     11 of 11
macros       pass     15 of 15
power        pass     4 of 4
============ ======== =======================================================

The packer's placement registers no longer miss: the worst path is now a
data macro's write data, whose read data has some 250 ps in hand. Commit
620288f has the routed repair meet the macros' inputs with 10 ps in hand
(``flow/macro_clocks.tcl``), by later macro clocks, which this layout
never asked for.

What failed or went unchecked
-----------------------------

- The run was stopped before its end, so it has no verdict and wrote no
  figures to runs/signoff.csv.
- Clock insertion on the global routes rose to 397.0 ps on this placement
  (370.9 ps before), though the final figure is lower (335.7 ps). The tree
  was not examined on the global routes.
