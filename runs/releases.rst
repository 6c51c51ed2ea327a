releases: how each release was reached
======================================

The README gives the current release and its figures. This record keeps
the path from one release to the next, with the runs that decided it.

Release 1.0 to release 1.1
--------------------------

Release 1.0 (commit ddf3a77, signoff-03) ended SIGNOFF FAIL: setup -51.8 ps
at SS on the head loop, hold -14.4 ps at FF, clock insertion 388.4 ps. The
head loop's logic was then rearranged (runs/head-loop-01.rst, 17 logic
stages to 13), the clock tree got a 30 ps skew bound and double spacing on
its trunk nets (runs/route-28.rst, runs/clock-05.rst), the packer's chunk
scan took its length limit from the stored length
(runs/placement-length-01.rst, 3,891 cells fewer), and the repair on the
routed layout gave the data macros later clocks (commit 620288f) and kept
5 ps of setup in hand in its second round (commit ee3315c,
runs/route-30.rst). Release 1.1 (commit ee3315c, signoff-10) ended SIGNOFF
PASS with every own check passing, and signoff-11 (commit c9e25de) built the
same layout again.

Release 1.1 to release 1.2
--------------------------

After release 1.1 the RTL changed for F5 and F6 (runs/rtl-changes.rst); the
outline stayed frozen at 423.48 by 211.74 um (89,668 um2). The layout of the
new RTL needed a third repair round on the routed layout when setup still
fails after the second, and a repair of the scan enable tree on extracted
wires in every round (runs/route-31.rst). Its whole run signoff-12 (commit
520119d) failed crossings, since the scan chain put chain 0's lockup latch
behind the first stage of a synchronizer (mended in commit dc3654d), and
signoff-13 (commit dc3654d) ran out of memory beside it
(runs/signoff-12.rst). That layout read 356.3 ps of clock insertion on the
registers of three store entry gates: the tree builder hangs a gate on a
leaf buffer like a register. Every routed round now moves such a gate one
level up the tree (commits 729e59d and bf24a95, runs/route-32.rst), and
signoff-14 on commit bf24a95 ended SIGNOFF PASS. The own layout check failed
on utilization (49.25% against 48% within one point), so release 1.2 was
signed off by the sign-off command with one target open.

Release 1.2 to release 1.3
--------------------------

The standard cells of release 1.2 covered 18,547 um2 on the frozen
outline. route-33 took that area apart: a scan input behind a hold buffer
was almost always fed from another leaf net of the clock tree, and the
route stages barred the hold buffers HB1xp67 to HB4xp67 with every other
fractional-drive cell. The flow now puts each scan chain in order by clock
leaf once the tree is built (commit be4edaa), lets the stages from the tree
on take those hold buffers (commit 16b6ccf), and turns SLVT cells with
setup to spare back into LVT after the last routed round, since the
repairs before routing had taken SLVT to 30.9% (commit cdbb492). A lower
price of area in timed placement, power recovery on the global routes and
a setting that gives slack to area gained nothing that lasts
(runs/route-33.rst, trials a to c). signoff-15 on commit cdbb492 ended
SIGNOFF PASS with every own check passing, at 48.67% utilization, and
``make signoff`` exited 0.
