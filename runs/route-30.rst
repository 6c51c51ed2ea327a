route-30: setup in hand in the second repair round
===================================================

signoff-09, the whole run of commit df3f771 (the flow of commit 620288f),
missed setup in sign-off's slack check by 2.1 ps on one endpoint:
``u_packer.stage_data[95]`` into ``wd_in[95]`` of column 6's data macro
of bank 1. The path ends in a hold buffer, an ``HB1xp67`` of 127.0 ps that
drives 10.4 fF of wire with a slew of 241 ps, which the hold repair of the
second round on the routed layout had put there after that macro's clock
was made later by 19.7 ps. The flow's own last figure on the same layout
was -2.1 ps (TNS -3.3 ps) on another path, the aligner's
``level_register[125]`` into ``chunk_data[125]``, after +0.6 ps at the end
of the second round: the router's further calls cost the rest, as in
signoff-08 (+0.5 ps after the round, -2.1 ps at the end).

Trial
-----

s5: the route stage of signoff-09's layout run again from its global
routes (four threads), with one change to the repair on the routed layout
(``flow/eco.tcl``): the second round repairs setup to 5 ps
(``ROUTED_LAST_SETUP_MARGIN``), and its hold repair is given the same
setup margin, so that it puts no hold buffer where that would leave a path
less than 5 ps. The first round is unchanged (0 ps).

Figures at SS on the flow's extraction, and sign-off's slack check
(``signoff run --only slack,electrical``, four jobs) on the GDS of s5:

=================================== ============ ============
Figure                              signoff-09   s5
=================================== ============ ============
setup after round 1 (ps)            +0.6         +0.6
nets routed again in round 2        1,092        1,127
setup after round 2 (ps)            +0.6         +5.5
hold at FF after round 2 (ps)       +5.6         +5.9
setup, final (ps)                   -2.1         +4.0
setup TNS, final (ps)               -3.3         0.0
hold at FF, final (ps)              +5.6         +5.9
clock insertion, final (ps)         335.7        335.7
clock skew, final (ps)              59.9         59.8
cells                               138,857      138,863
hold buffer area                    5.63%        5.63%
SLVT cells                          26.83%       26.82%
sign-off setup, func SS (ps)        -2.1 on 1    +4.4
sign-off hold, FF (ps)              +5.8         +5.4
=================================== ============ ============

The margin cost six cells. The later macro clocks of the second round are
the same six (columns 0 and 4 of bank 0, column 5 of both banks, and
columns 6 and 7 of bank 1). On s5 the flow's worst paths are the aligner's
``chunk_data[107]`` (+4.0 ps), column 5's bank 0 entry data (+4.2 ps) and
column 6's bank 1 write data (+4.2 ps), whose last stages are now an
``HB1xp67`` of 33.6 ps and a ``BUFx2`` of 54.3 ps. Sign-off's worst setup
paths at SS are all write data of column 6's bank 1 macro from the
packer's ``stage_data`` (+4.4, +8.0, +9.4 and +12.0 ps), and then
``control[106]`` into column 5's bank 1 macro (+12.2 ps). Electrical
passed 13 of 13.

Fix
---

Commit ee3315c puts s5 into the flow. Its whole run is signoff-10.
