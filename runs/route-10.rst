route-10: fewer macro grid straps, and the router's own limit at the small macros' pins
=======================================================================================

route-09 left most of its shorts on M6 over the data macros, where the
macro grid stacked vias from M5 straps every 2.88 um to M8 straps every
5.6 um through the only horizontal signal layer over them. Its first M5
strap pair also stood 0.4 um outside each macro, in the halo. The macro grid
is now split in two. The data macros get M5 straps every 5.76 um and M8
straps every 11.2 um, the link and state macros M5 every 4.0 um and M8 every
5.6 um, and both start their M5 straps 1 um inside the macro. Everything
else is route-09.

============================ =============== ===============
Stage                        route-09        route-10
============================ =============== ===============
placed WNS (ps)              +2.0            +9.5
tree WNS (ps)                -5.3            +9.7
global routes WNS / TNS (ps) -121.9 / -1,167 +2.8 / 0
insertion / skew (ps)        364.0 / 77.8    392.4 / 76.1
hold buffers (area)          5.2%            4.7%
gcell edges short at the end 21              1
tightest gcells              135%            123%
detailed routing             1,345 left      1,387 left
============================ =============== ===============

The thinner grid took the setup misses on the global routes away entirely.
The global routes no longer detour around the via stacks over the data
macros, and the repair after the clock balance held.

Detailed routing did not gain. It stopped after four rounds with 1,387
violations and unrouted nets, at the mouth of column 3's channel (more nets
than tracks at the top of the macro row) and at the pin edge of link macro 0.
At the pins, 113 of the violations name the macro and 159 the supply nets:

::

  Lef58EolKeepOut  srcs: net:_018462_ net:VDD
    bbox = (153.4080, 131.4720) - (153.4330, 131.4720) on Layer M4

The register file's own LEF puts its M4 supply stripes 0.048 um behind the
signal pins, which stand every 0.144 um (three M4 tracks) along the edge, so
a wire that ends on a pin next to a stripe breaks the end-of-line keep-out
against it. No placement or grid change reaches that. A second detailed
routing call with a 30-minute limit and off-track wires allowed (run
route-10b, same global routes) ended at the same 1,387 after four rounds,
so those options were not kept. A third try from the same global routes
with vias kept inside the M4 pins (route-10c, ``VIA_IN_PIN_MIN_LAYER`` and
``VIA_IN_PIN_MAX_LAYER`` at M4) also ended at 1,387.

Left open
---------

The flow stops at "Design has unrouted nets", so this layout has no GDS.
The channel mouths are widened next (route-11). The end-of-line faults at
the register file pins need a different abstract of the macro, or a track
pattern under it, which is not tried yet.
