place-04: data column channels opened
=====================================

In place-02 the placer left the channels between the two banks of each data
column empty, although the macro pins face into them and the bank mux, read
registers and write drivers belong there. Channel 0 held 61 logic cells
against 622 taps. The cause was the macro placer, which runs after our own
macro placement, fixes nothing new, but puts a soft blockage on every narrow
passage between macros, the column channels included (54 blockages).

``flow/channels.tcl`` now removes the blockages that lie inside a channel
between a mirrored bank 0 macro and the bank 1 macro east of it. The gaps
behind the macros keep theirs.

We also tried a lower placement density to spread the logic towards the
outline. It spread the cells but cost setup.

======== ============== ======== ========= =========== =========
Run      Density        Channels WNS ps    TNS ps      Hold ps
======== ============== ======== ========= =========== =========
place-02 0.62           blocked  13.1      0.0         14.9
place-03 0.35           blocked  -49.4     -1143.5     5.7
place-04 0.62           open     16.9      0.0         17.5
place-05 0.45           open     -2.6      -2.6        20.0
======== ============== ======== ========= =========== =========

The density stays at 0.62 with the channels open. Routing congestion was not
checked, since the flow stops at placement.
