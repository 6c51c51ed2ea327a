place-08: bank logic held in the column channels
================================================

Opening the channels (place-04) was not enough to bring each column's bank
logic into its channel. In place-07 the 280 cells of ``u_store.g_column[c]``
(bank mux, read registers, deferred write registers) stood on average 76 um
from their column towards the core centre for column 0, and 97 um for
column 7, so every 128-bit read and write bus crossed several columns.

``flow/channels.tcl`` now also puts the cells of each column into an
inclusive region over its channel, so they must stay there while other cells
may still use the room. Each column's cells now centre on their channel
(column 0 at 27.3 um for a channel centre of 27.2 um).

======== ==================== ========= ======== ========= ==========
Run      Column logic         WNS ps    TNS ps   Hold ps   Cell um2
======== ==================== ========= ======== ========= ==========
place-07 free                 33.6      0.0      15.9      11675
place-08 in its channel       34.7      0.0      12.6      12100
======== ==================== ========= ======== ========= ==========

Cell area grew by 425 um2, mostly buffers on the longer wires from the
channels to the central logic. SLVT stood at 13.2% of the cells. The
crossbar, read-ahead buffer and aligner are still placed freely and gather
at the centre. Congestion was not judged, since the flow stops at
placement.
