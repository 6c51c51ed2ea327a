place-07: port register band and SLVT in repair
===============================================

With the channels open (place-04), the placer still drew the north port
registers into the central cluster. The ingress data registers stood on
average 79 um from their pins, and 680 of 1,024 lay over 50 um away. That
spends the neighbour's port budget on our wire and spreads the port
registers that the clock tree must balance.

``flow/port_registers.tcl`` now places the register behind each north pin in
a band of 12 rows under the north edge, next to its pin, before global
placement, and holds it there. The mean distance fell to 4.6 um with none
over 50 um. The core logic then has to reach the band, which brought back a
setup miss on the packer's control path:

.. code-block:: text

   Startpoint: u_packer.u_port.port_control[48]$_DFF_P_
   Endpoint: u_packer.u_placement.control[111]$_DFF_P_
     ... 30 cells, 937.1 ps arrival, 882.1 ps required
     -55.0   slack (VIOLATED)

Letting timing repair use SLVT cells as well as RVT and LVT closed it. SLVT
ended at 12.0% of the cells (9,938 of 82,480), against the specification's
28%.

======== =============== ========= =========== ========= =============
Run      Setting         WNS ps    TNS ps      Hold ps   Port distance
======== =============== ========= =========== ========= =============
place-04 no band         16.9      0.0         17.5      79 um
place-06 band            -55.0     -1198.5     15.8      4.6 um
place-07 band, SLVT      33.6      0.0         15.9      4.6 um
======== =============== ========= =========== ========= =============

A run with a higher repair effort given through the environment gave the
same result as place-06 and is not listed. Clock tree and routing were not
run, so the SLVT share and the hold slack will move.
