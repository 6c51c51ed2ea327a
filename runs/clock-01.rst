clock-01: both modes in repair, the APB clock delayed to the core tree, larger clock buffers
==============================================================================================

The layout starts from the placement of the flow at the head of main (the
one that route-10 routed), and reruns only the tree and global routing.
Three things changed from the tree on.

The repair hooks now load the scan shift constraints as a second mode, with
a scene for each corner, so setup and hold are repaired in the mission mode
and hold in both modes at SS and FF. The layout tool takes a second mode by
``read_sdc -mode`` and ``define_scene -mode``. Naming the first mode drops
the constraints of the default one, so the mission SDC is read again under
its own name (``flow/modes.tcl``).

In shift mode one tester clock drives ``clk`` and ``pclk``, and the pclk
tree arrived about 230 ps before the clk tree at SS. Once the tree is built,
``flow/apb_clock.tcl`` puts SLVT buffers at the pclk pin, one at a time,
until the mean arrival of the pclk registers meets that of the clk
registers (12 buffers). We chose this over hold repair on the crossing,
because the crossing and the APB read data outputs then hold in shift mode
without delay cells in their data paths, and every corner follows, since the
buffers are of the tree's own kind.

The tree is built from BUFx8 to BUFx24 (SLVT) in clusters of at most 20
registers within 25 um. The default clusters behind the data bank clock
gates gave up to 106 ps of clock slew at TT. ``scan_en`` is held by case
analysis in both modes, so ``flow/scan_enable.tcl`` lifts it for one slew
repair, with 20% of the limit in hand, and sets it again.

Before and after
----------------

"Before" is the same placement through the flow at the head of main.

=================================== =============== ===============
Global routes                        before          clock-01
=================================== =============== ===============
setup WNS / TNS, func SS (ps)        +2.8 / 0        -7.5 / -18.4
hold WNS, func SS / FF (ps)          22.9 / 6.5      23.9 / 8.2
hold WNS, shift SS / FF (ps)         -98.0 / -93.5   23.9 / 8.2
clock insertion / skew at SS (ps)    392.4 / 76.1    375.5 / 86.5
port registers from their mean (ps)  19.0            16.6
pclk mean against clk, SS (ps)       112 / 344       298 / 322
clock pin slew at TT, worst (ps)     106.0           49.8
clock pins over 60 ps at TT          389             0
scan enable slew at SS, worst (ps)   172.7           111.3
hold buffers (area)                  4.66%           3.81%
SLVT cells                           19.02%          17.43%
gcell edges short of tracks          0               0
=================================== =============== ===============

The shift-mode hold, the TT clock slew and the scan enable slew of "before"
were measured afterwards on its global routes with both modes loaded, since
its flow timed the mission mode alone. The TT figures come from a separate
session with the TT libraries, because the flow loads SS and FF only.

The global-route summary:

::

  setup_wns_ps_slow -7.5
  hold_wns_ps_shift_slow 23.9
  hold_wns_ps_shift_fast 8.2
  clock_other_slow count 16204 min 295.4 mean 323.9 max 375.5 from_mean 51.7
  clock_insertion_ps_slow 375.5
  clock_skew_ps_slow 86.5
  clock_pclk_mean_ps_slow 298.4 against clk 321.7

What failed or went unchecked
-----------------------------

Insertion (375.5 ps) and skew (86.5 ps) still miss the 350 ps and 80 ps
limits. The tree repair on the global routes changed nothing this time
(skew 93.8 ps before and after by its own count), and said that the tree was
not as the builder had left it. The buffers at the pclk pin are the likely
cause, which is not yet confirmed. The clk tree also grows more than the
pclk tree from the placement to the global routes, so pclk ends 23 ps early
at SS, which shift hold still meets with 23.9 ps to spare.

Setup at SS misses by 7.5 ps on the global routes, where the flow at main
met by 2.8 ps. Repair now spends part of its effort on four scenes.

The scan enable figures are estimates on the global routes. Route-08's
sign-off run read 483 ps on an extracted layout against 0.32 ns, so the
margin of 20% has still to be checked on extracted wires. Detailed routing,
extraction and the sign-off command were not run on this layout.
