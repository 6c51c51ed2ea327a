route-29: the last misses of route-28 and the later clocks
========================================================

signoff-07, the whole run of commit 60460cc (route-28's flow), rebuilt
trial k6 of route-28 figure for figure and left setup short at SS on two
endpoints: ``port_control[40]`` of the packer's ingress port into the
placement register ``control[111]`` (-2.8 ps), and ``stage_data[917]``
into column 7's data macro (-0.2 ps). Three
trials reran the route stage of that layout from its global routes
(four threads, each with one change to the repair on the routed layout),
to find what limits the later register clocks there.

Trials
------

- m1: a short ask rounded up. ``mc_delay_pin`` rounds the delay asked to
  whole buffers of 17 ps and drops an ask under 0.65 of a step. In m1 a
  register's ask was rounded up to a whole buffer wherever that kept the
  paths that the register launches at least at the slack of those that it
  captures, and the insertion limit less its margin.
- m2: m1 and a third repair round, which again starts with later clocks.
- m3: m2, and the layout tool's price of speed in that repair raised from
  its default to 10% of area for 1% of the period, since the tool reported
  that its repair stopped where a step cost more area than it thought a
  gain was worth, with twice the cell area still free.

Flow figures at SS on the flow's extraction:

=================================== ========= ========= ========= =========
Figure                              k6        m1        m2        m3
                                    (60460cc)
=================================== ========= ========= ========= =========
setup after round 2 (ps)            -7.2      -7.2      -7.2      -5.6
register clocks in round 2          18 on 16  31 on 24  31 on 24  34 on 26
                                    of 27     of 27     of 27     of 28
setup after round 3 (ps)            --        --        -5.2      -14.2
setup, final (ps)                   -8.3      -7.9      -5.8      -14.4
setup TNS, final (ps)               -26.7     -38.8     -7.7      -152.2
hold at FF, final (ps)              +5.6      +5.6      +5.6      +6.4
clock insertion, final (ps)         341.3     341.4     341.4     341.4
clock skew, final (ps)              62.0      62.1      62.1      62.1
=================================== ========= ========= ========= =========

Sign-off's slack and electrical checks on m2 (``signoff run --only
slack,electrical``): setup -2.7 ps on 1 endpoint, the same
``port_control[40]`` to ``control[111]``, hold +3.9 ps at FF, electrical
pass. That is 0.1 ps better than signoff-07 on the same path.

In m3 the third round's own estimate ended at -3.8 ps before its 430 nets
were routed again, and the extracted layout then read -14.2 ps: the new
routes of the round's changes cost more than its repair gained. So a
further round is not safe on its own, and the price of speed could not be
judged apart from that.

Diagnosis
---------

The layout tool's failing-path report on m2's final layout splits the
three paths left (delays in ps):

=========================== ====== ===== ====== ===== ===== ==== ======
Path                        slack  logic buffer wire  skew  gates length
                                                                   (um)
=========================== ====== ===== ====== ===== ===== ==== ======
``port_control[40]`` to     -5.8   636.1 75.0   105.0 -24.5 27   286
``control[111]``
``control[111]`` to column  -1.1   188.5 323.2  239.4 -39.0 4    555
0's data macro ``wd_in``
``port_control[40]`` to     -0.1   641.4 77.1   114.8 +2.1  29   277
``packet_pending``
=========================== ====== ===== ====== ===== ===== ==== ======

- Logic is the largest share: 27 to 29 gates and 636 to 641 ps of the
  941 ps period from one ingress port register, which holds
  ``ingress_start[0]``.
- No clock can help. ``port_control[40]`` is a port register and already
  one of the earliest, some 33 ps before the port registers' mean, and
  ``control[111]`` launches into column 0's data macro with -1.1 ps, so a
  later clock there only moves the miss (its even point is 2.4 ps, under
  one buffer).
- In the RTL this cone is the chunk scan of ``pb_placement``: each chunk's
  length limit was a compare of the running length, which the scan adds
  up chunk by chunk, and the mode, the part and the positions of every
  later chunk wait for it.

Fix
---

The length limit is now decided from the stored length alone (commit
0045662, runs/placement-length-01.rst): the RTL change, not a flow
setting. m1 to m3 stay trials; the flow keeps route-28's repair.

What failed or went unchecked
-----------------------------

- Each trial is one run on one seed. m2's 0.1 ps gain lies within the
  noise of a routed repair, and m3 shows a round that lost 10 ps to its
  own new routes.
- The changes of m1 to m3 are not in the repository; they are described
  here.
