signoff-09: the whole sign-off run on commit df3f771 (later macro clocks)
=========================================================================

From a clean clone of commit df3f771 (an empty build folder, on a new
machine: no result of an earlier run was at hand),
``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record FLOW_THREADS=4``
synthesized the RTL and built the layout to GDS with the flow of commit
620288f (the routed repair's later macro clocks, with 10 ps asked at each
macro input). Synthesis and the flow took 16 minutes. The sign-off command was stopped
by hand 62 minutes in, once every check but the constraints audit had
reported, to give the machine to signoff-10 on commit ee3315c: the two
runs together had left 5 GB of memory free. The sdc, exceptions, clocks
and constrained checks, whose shared audit had run for 40 minutes, the
goals, record and other checks that wait for them, the own checks and the
views were not run.

The flow
--------

Figures at SS on the flow's extraction:

=================================== ============
Figure                              df3f771
=================================== ============
setup at placement (ps)             -32.2
setup after the clock tree (ps)     +0.4
setup, global routes (ps)           +16.9
clock insertion, global (ps)        397.0
setup, routed before repair (ps)    -16.1
setup after round 1 (ps)            +0.6
later macro clocks in round 2       6, one buffer each (14.7 to 19.7 ps)
setup after round 2 (ps)            +0.6
setup, final (ps)                   -2.1
setup TNS, final (ps)               -3.3
hold at FF, final (ps)              +5.6
clock insertion, final (ps)         335.7
clock skew, final (ps)              59.9
port registers from their mean (ps) 16.7
cells                               138,857
hold buffer area                    5.63%
SLVT cells                          26.83%
=================================== ============

The flow's worst path at the end is the aligner's ``level_register[125]``
into ``chunk_data[125]`` (-2.1 ps); the router's further calls after the
second round cost 2.7 ps, as in signoff-08.

The sign-off checks that reported
---------------------------------

============ ======== =======================================================
Check        Verdict  Figure or first failing item
============ ======== =======================================================
lock         pass     2 of 2
size         pass     2 of 2
structure    pass     7 of 7
design       pass     14 of 14
bench        pass     16 of 16
coverage     pass     3 of 3
placement    pass     4 of 4
grid         pass     7 of 7
crossings    pass     6 of 6
equiv        pass     6 of 6
gatesim      pass     24 of 24
rtl          pass     6 of 6
mutants      pass     2 of 2
lvs          pass     7 of 7
macros       pass     15 of 15
parasitics   pass     3 of 3
electrical   pass     13 of 13
slack        fail     setup -2.1 ps (func, SS) on 1 of 39,818 endpoints:
                      ``u_packer.stage_data[95]`` to ``wd_in[95]`` of
                      column 6's data macro of bank 1; hold +20.2 ps at SS,
                      +11.7 ps at TT, +5.8 ps at FF
corners      pass     11 of 11
power        pass     4 of 4
drc          pass     3 of 3
ir           pass     2 of 2
routing      pass     6 of 6
============ ======== =======================================================

No setup row was on the pending list (commit 8ac2b93), so slack failed
rather than stood open.

The failing path
----------------

The packer's stage register is clocked at 296.1 ps, behind the packer's
data clock gate; the macro's clock comes at 1,217.1 ps, one period and
276.1 ps, after the later clock that the second round gave it (a
``BUFx12f`` of 20.3 ps, 19.7 ps asked). The data takes 855.6 ps over some
20 stages to the east, and its last stage is a hold buffer,
``HB1xp67`` of 127.0 ps with a slew of 241 ps into 10.4 fF, that the
hold repair of the same round had put there once the macro's clock was
later. The flow read this path above zero before the router's further
calls.

Diagnosis and fix
-----------------

The second round repaired setup to 0 ps and let its hold repair spend
every picosecond above 0 on hold buffers, so both the router's further
calls and the extraction's spread fell on paths at zero. route-30 reran
the route stage of this layout with 5 ps kept in hand by both repairs of
the second round: the flow then ends at +4.0 ps and sign-off's slack check
on that GDS passes at +4.4 ps. Commit ee3315c puts that into the flow.
