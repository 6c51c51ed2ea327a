Design review
=============

The plan was reviewed twice against the requirements. The first review
raised R1 to R12 and the second S1 to S4. The model checks raised F1, and the
bench runs on the RTL raised F2 to F6. A third review (G rows) covered the
floorplan change of route-12 and route-13, and a fourth review (H rows)
covered the changes of route-20 to route-24. A comparison of the clock check's
sinks with the netlist raised J1.

Every R, S and F row has been fixed in the plan and the RTL, except F4, which
cannot be fixed in the handshake and is stated in the interface instead. G1,
G2, G4, G5, G6, H3, H4, H5, H6 and J1 are fixed, G3, H7 and H8 need no change,
and no row is open. Where a later change replaced a fix, the row gives the fix as it
stands. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Cell 20 was last used with next 417 and count 2. It is reused as the
       tail of queue 5, a 75-byte packet leaves before the cell closes, and
       the unpacker follows the stale next into cell 417 and later frees
       cell 20 while it is still the tail.
     - serious
     - The first link write into a newly taken cell writes the whole word,
       with next 0, count 0 and the marks of that beat. A cell counts as
       closed only when its count field is nonzero.
     - ``+test=reuse``, both models
   * - R2
     - The head of queue 3 enters cell 5 while it is open. A 1,518-byte
       packet later links cell 40, but the head state still holds the next
       cell it read before the close, and egress reads another queue's cell.
     - serious
     - The head state's next cell carries a valid bit, set only from a link
       word read after the close or from the packer's report of the close.
       Without it the unpacker reads the head cell's link word first.
     - ``+test=reuse``, pipeline model
   * - R3
     - With writes first, 81-byte packets both ways need 0.70 reads per
       column and cycle while about 0.65 survive the writes, so egress
       settles near 763 Gb/s.
     - serious
     - Each data macro holds up to two deferred writes, each of which must
       reach the macro within four cycles of its beat. The macro grants the
       oldest entry when it is due, else the read, else the oldest entry,
       else one new write, so a read waits only for a due entry or a buffer
       without room. The read-ahead window absorbs the retried read (see F2).
     - ``+test=workload``, data bank unit test
   * - R4
     - At 75 bytes both ways the tail state is read 0.99 times a cycle and
       the committed count would need the same single read port 0.99 times a
       cycle. The head state would need 1.6 reads a cycle.
     - serious
     - Committed counts, open-cell packet counts, departures and occupancy
       live in per-queue flops. The state memories keep only cells and
       offsets.
     - ``+test=workload``, pipeline model
   * - R5
     - One beat ends a packet of queue 3 and carries all of a 64-byte packet
       of queue 7. Both tail states must be written through one port, and a
       start of queue 7 in the next beat would read the old word.
     - serious
     - A one-entry tail-state write buffer, covered by the stage-2 bypass.
       Ends never exceed beats plus one over a busy period, so one entry is
       enough.
     - ``+test=back_to_back``, pipeline model
   * - R6
     - The tail cells of queues 1 and 2 sit in one link macro, so one beat
       writes marks into that macro twice. About a quarter of two-packet
       beats clash.
     - serious
     - One deferred-write register per link macro, whose write lands in the
       next cycle. A commit follows the beat by five cycles, after every
       deferred data and link write has landed.
     - ``+test=workload``, pipeline model
   * - R7
     - Deferred writes hold back packets A and B and packet Z fits in the
       next beat, so three packets commit in one cycle and a two-entry report
       FIFO loses a report.
     - serious
     - Commits follow execution by exactly five cycles, so at most two
       commit in a cycle and never two such cycles in a row. The pipeline
       model, which commits after two cycles, shows two entries suffice. The
       FIFO has four, and ingress readiness still counts it.
     - pipeline model, ``+test=workload`` (every admitted packet reported
       once)
   * - R8
     - A stall is known in stage 2 but ``ingress_ready`` comes from a flop,
       so the beats in stages 1 and 2 and the one at the pins are overrun.
     - serious
     - A one-beat skid register behind the port register, with holds on
       stages 1 and 2.
     - ``+test=stalls``
   * - R9
     - After a core reset alone, a dequeue of queue 31 in the first cycle
       reads head state that initialization has not yet rewritten.
     - serious
     - Both readies stay low through reset and the 32 initialization cycles.
     - ``+test=core_reset``, ``+test=apb_reset``
   * - R10
     - An outline sized from the synthesized area at 48% measures about 50%
       on the routed layout, since cells grow 8 to 24% and taps add about
       300 um2.
     - serious
     - The outline is fixed at RTL freeze from a routed trial layout, and
       48% is judged on the final layout.
     - utilization check on the final layout
   * - R11
     - The 10 um channels between facing macros have rows under 14 um, which
       get no taps, so every channel cell breaks the 30 um tap rule.
     - minor
     - The floorplan script places a tap in every channel row.
     - CI floorplan check, early sign-off taps
   * - R12
     - In scan capture one tester clock reaches ``pclk`` registers about
       250 ps before ``clk`` registers, so the bridge's held address and data
       fail hold if both domains capture together.
     - minor
     - The tester pulses one domain's clock per capture, as the integration
       notes say.
     - scan shift simulation, integration notes
   * - S1
     - The head state of a queue names cell 7 with no valid next. The packer
       fills offset 7, sees the cell drained and frees it. Another queue
       takes cell 7 and clears its link word, and the first queue has lost
       the only path to its next cell.
     - serious
     - Only the unpacker frees cells, when its head moves on, and it learns
       the next cell from a link word read after the close. A cell closes
       and its successor is linked in the beat of its offset-7 chunk, so the
       head never sits on a full cell without a known successor.
     - ``+test=reuse``, both models
   * - S2
     - A free-cell reserve that lowers ``ingress_ready`` in mid-packet can
       stop ingress for good (the cells that would be freed belong to the
       stalled packet's queue) and contradicts the rule that packets are
       dropped whole.
     - serious
     - The reserve decides admission only, at a packet's start, when each
       bank must hold at least 40 free cells. ``ingress_ready`` never falls for
       lack of cells.
     - ``+test=limits``, pipeline model
   * - S3
     - If the next packet's start of a queue is known only two cycles after
       the previous request, one queue is dequeued every other cycle, which
       is 404 Gb/s at 75 bytes.
     - serious
     - Each request reads the link words of its head cell and next cell in
       its own step, and the new head is forwarded combinationally into the
       next request's link read, so the head loop closes in one cycle. The
       workload gets a single-queue phase.
     - ``+test=workload`` (single-queue phase), ``+test=back_to_back``
   * - S4
     - With banks alternated globally, one held queue can take a whole bank,
       after which ingress stops or memory bandwidth halves.
     - serious
     - Each queue alternates banks for its own cells. One spare per link
       macro (two per bank) lets a beat take two new cells from one bank,
       and admission counts free cells per bank.
     - ``+test=limits``, ``+test=workload``
   * - F1
     - Requests A (queue 1), B (queue 0) and C (queue 1) arrive back to
       back. C reads the head state at the edge where A writes it, then
       waits in U2 while B spends an extra cycle on a link read. When C moves
       on, the last-written register no longer holds A's context, and C
       starts from the head cell of before A, which A has freed.
     - serious
     - A request waiting in U2 keeps its newest context in a register of
       U2, which takes the forward from U3 while it waits, so it no longer
       depends on the last-written register.
     - pipeline model, ``+test=back_to_back`` (case added from the model)
   * - F2
     - With traffic over 32 queues, egress fell short of the line rate (651
       Gb/s at 81/129 bytes in the first full RTL). About 17% of data reads
       were refused behind deferred writes, the head of a queue often had no
       known next cell at U2, and the request and read-ahead FIFOs were too
       shallow for the wait.
     - serious
     - The packer reports each cell close to the head loop, which keeps the
       last two closes per queue. Column request FIFOs hold seven entries and
       READ_AHEAD_CELLS is 3. Each data macro holds two deferred writes with
       a deadline of four cycles, and packets commit five cycles after stage
       3.
     - ``+test=workload`` (every phase at line rate: 75 B 803.4, 81/129 B
       829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7 Gb/s)
   * - F3
     - A beat whose two parts both need a new cell in one bank takes both
       spares of that bank. Once one half of the bank had no free cell left,
       its spare stayed empty and ingress hung, with over a hundred free
       cells in the other half.
     - serious
     - A spare whose own half is empty is refilled with the highest free
       cell of the other half of its bank.
     - ``+test=limits``
   * - F4
     - An APB access whose answer is already crossing back to ``pclk`` when
       a core reset arrives, in the last two ``pclk`` cycles before
       ``apb_pready``, completes with the answer from before the reset.
     - minor
     - None. The two-flop handshake cannot recall an acknowledge already in
       its synchronizer. The bridge starts in the access phase, which keeps
       the window to these two cycles, and the interface states the case.
     - ``+test=core_reset``
   * - F5
     - Back-to-back 129-byte packets over all 32 queues, both ways at once,
       reach 778 to 786 Gb/s. Stage 3 waits on ``link_stall`` in about a
       third of the cycles, because every new cell came from the lower half
       of its bank, so two of the four link macros took the four link
       writes of most beats.
     - serious
     - A single new cell comes from the upper half when the lower half's
       link macro holds a deferred write and the upper half's does not
       (Allocator and frees). The link-write rule of Store arbitration
       stays as it was.
     - ``+test=workload`` (129-byte phase)
   * - F6
     - A read of an address that is not listed, or a write to FREE, whose
       answer is crossing back to ``pclk`` when a core reset arrives,
       completes with ``apb_pslverr`` 0, because the core's error flag had
       a reset of its own and the bridge loads it on completion.
     - serious
     - The error flag has no reset and loads only on an access, like the
       read data, so the hold-off after a reset keeps both still while the
       bridge may take them.
     - ``+test=core_reset``
   * - G1
     - The committed flow has never been laid out as a whole. It keeps the
       10 um pin bands and the link pairs at 60 um of r13b, but the column
       strips of r13c, which hold only the read-ahead data levels. route-13
       measured the two changes apart, and r13c had 17,806 tracks over 115%
       against 8,539 for r13b, and 385.6 ps of insertion with 85.1 ps of
       skew. The note in ``flow/macros.tcl`` that every net routed at 60 um
       rests on r13b, whose strips also held the read-ahead counts.
     - serious
     - Fixed. route-19 laid out the committed flow as a whole, with the
       read-ahead counts out of the strips again (trial f2 of route-18).
       Every net routed after a second call of the router, with 421
       violations left.
     - route-18 (f1 against f2), route-19
   * - G2
     - The head loop (S3) takes one link read into the next in one cycle,
       and it now runs between the two link pairs. Link macro k is
       {bank, row[7]} of the cell, so the west pair holds macros 0 and 2
       (row[7] = 0 of both banks), not bank 0 as ``flow/macros.tcl`` says,
       and the head and next cell of a request can sit in either pair. In
       r13b, ``rdata_out[26]`` of link macro 3 (pins at x = 280.4 um) to
       ``ren_in`` of link macro 2 (pins at x = 160.3 um) misses by 89.9 ps
       on the global routes. Link macro 0 back to itself misses by 97.9 ps
       at placement, because its pins face west at x = 143.2 um while the
       gates of the loop stand at x = 214 to 339 um. With the pairs at 50 um
       (r13c) the loop missed by 51.6 ps.
     - serious
     - Fixed by the loop's logic (see the end of this row). The pairs
       stay at 60 um, since at 50 um the centre did not route (route-13).
       Repeaters on wires over 100 um took the 135 ps of unbuffered wire
       off the loop (route-20), and the loop missed by
       51.8 ps in the release run. Its gates gather 65 um and more east of
       the east pair, beside the head loop's registers. Link macros stacked
       with their pins facing the centre (route-22) and a placer region
       for the head loop in the centre (route-23) both made timing or
       routing far worse. The repair on the routed layout took the miss to
       42.5 ps (signoff-04). There the loop's worst path lost 62.8 ps to
       the clock reaching link macro 2 before the head state macro, and
       119 ps to wires 5.7 times its distance (route-26). Later clocks at
       the macro clock pins took it to 27.4 ps (i10, and the whole run
       signoff-05 on commit 7d1854b), now on the
       loop between link macros 0 and 2, whose two directions miss by
       54 ps together and which no clock can mend. Moving the loop's gates
       into the gap between the pin bands (route-26, i3 to i8) met it
       after the clock tree (-18.1 ps) but crowded the gap, and global
       routing lost 150 to 300 ps. The loop's logic was then rearranged
       (head-loop-01, proved equal to the frozen RTL): its worst path from
       link macro 0 back to itself went from 17 logic stages to 13, and
       the repair after placement now meets the link macros' read inputs
       with 35 ps in hand. At placement the loop has +61.4 ps, and on the
       routed layout of route-27 (trial d) -10.0 ps on the flow's
       extraction, no longer the worst path of the design. In signoff-06
       (commit 0b45ddb, the layout of route-27 d) the worst path is the
       aligner's (-21.8 ps). On the later layout of route-28 k5, sign-off's
       slack check finds one endpoint that misses, a data macro's write
       data (-0.9 ps), so the loop meets setup there. Fixed: the slack
       checks of the whole runs signoff-07 (commit 60460cc) and signoff-08
       (commit 0045662) find the link macros' read inputs and every other
       endpoint of the loop within the period; their only misses are the
       packer's placement registers (-2.8 ps) and one data macro's write
       data (-1.1 ps).
     - route-13, route-19 (signoff-02), route-20 to route-23, route-26,
       head-loop-01, route-27, signoff-07, signoff-08
   * - G3
     - The worst cut in "Routing demand" counts 1,024 wires for the stage-2
       data, as for one 8:1 mux per output column. ``pb_rotator`` is three
       levels of 2:1 muxes, and the packer has one for each part, which
       share only their inputs (each ``stage_data`` bit that we traced in
       r13b drives four first-level muxes). Between columns 3 and 4 that is
       2 shared chunks and 12 per rotator, 26 chunk widths or 3,328 wires,
       and about 5,680 wires in all. The count also leaves out the state
       pair, which stands on that cut (x = 205.4 to 217.9 um) and takes M2
       and M4 over 16.8 um and about half of M6 under its grid, some 570
       tracks, and the M2-to-M9 stacks in the gap between columns 3 and 4,
       which take at least one M6 track a row over the macro row (310).
       About 5,680 wires against 5,000 tracks is 114%, not 58%.
     - serious
     - No further change. The plan now gives the recount. Flat selects were
       built, proved equivalent and laid out, and asked for four times the
       tracks (route-17), so they were taken back. The rotators as built
       route: signoff-04 and signoff-05 have no routing violation, and on
       route-27 global routing ends with no overflow on any layer (M6, the
       fullest, at 41.3% of its tracks over the die). The cut itself was
       not measured, so the 114% of the count stays unchecked against the
       router's demand there.
     - route-13, route-17, signoff-05, route-27
   * - G4
     - "Routing demand" chose 14 um channels partly because the gaps behind
       the pairs would then be too narrow for cells, and
       ``flow/channels.tcl`` says that the gaps keep the macro placer's
       blockages. The macros are placed by script, so there are none
       ("channels: 8 found, 0 blockages removed"). In r13b each of the seven
       gaps of 4.93 um holds 770 to 949 cells on rows 2.93 um wide, and the
       strips of 2.48 um at the two core ends, which "about 5 um behind each
       pair" leaves out, hold 234 and 221.
     - minor
     - Fixed in the plan and in ``flow/channels.tcl``. The reason given is
       now the measured drop of violations, and the comment says that the
       gaps hold cells.
     - route-12, route-13 (placement of r13b)
   * - G5
     - ``flow/floorplan.tcl`` still checks the die width against channels of
       10 um, 8 x (2 x 16.72 + 10) + 2 x 2.16 = 351.8 um. With 14 um the row
       needs 383.8 um, so a die between the two passes the guard and
       ``flow/macros.tcl`` then overlaps neighbouring pairs. The frozen die
       of 423.48 um is not affected.
     - minor
     - Fixed. ``flow/floorplan.tcl`` and ``flow/macros.tcl`` take the
       channel from one setting, ``COLUMN_CHANNEL`` in ``flow/config.mk``.
     - route-19 (placement checks)
   * - G6
     - The column strips are not on the row grid. ``read_c`` starts 1.5 um
       above the macro tops at 87.66 um and ``stage_c`` ends 3.5 um under
       the core top at 206.02 um, while rows start at 2.16 + 0.27k um, so
       each strip loses a row. In r13c ``read_0`` is drawn 19 rows deep but
       holds 18 whole rows (87.75 to 92.61 um), and ``stage_0`` is drawn 13
       rows deep but holds 12, so the registers fill them up to 63% and
       65%, not 60%.
     - minor
     - Fixed. The strips start and end on row edges.
     - route-19 (placement)
   * - H1
     - No fault found in the port buffers of the scan outputs. Every chain
       still reaches its ``scan_out`` port through cells that the chain trace
       follows, and signoff-03 passed scan shift (16 of 16 chains), the
       four-state run and the electrical check's port buffers. Later repairs
       take over the port's driver, so on h5 only ``scan_out[12]``, ``[13]``
       and ``[15]`` are still driven by their ``scan_out_buffer``, nine
       ports by hold buffers and four by wire repeaters.
     - none
     - None needed.
     - signoff-03, final DEF of h5
   * - H2
     - No fault found in the repeaters on wires over 100 um. Of the 3,089
       repeaters left in h5's netlist none drives or is driven by a clock
       pin. Eight sit on scan nets (``scan_in[2]``, ``scan_out[6]`` and
       others), which the chain trace follows like any buffer.
     - none
     - None needed.
     - final netlist of h5
   * - H3
     - The repair on the routed layout keeps none of the 20% slew margin.
       It inserts 2,561 hold buffers (HB1xp67) and resizes 1,842 cells on
       the 7,375 nets it routes again, and no design repair follows, so the
       nets changed last are the only ones without the margin that
       SLEW_MARGIN was added for (seven pins at 0.388 ns against 0.32 ns
       on route-19). The slew of h5 at SS has not been measured.
     - minor
     - Fixed. The sign-off command found two pins over the limit on h5
       (0.3395 ns). Each round now ends with a design repair at the slew
       margin, and h9 passes the electrical check.
     - route-24 (h5, h9)
   * - H4
     - The x8 clock gates did not bring the deferred-write registers in.
       Release 1.0 measured 388.4 ps of insertion (limit 350) and 93.5 ps of
       skew (limit 80) at SS, against 359.5 and 67.8 ps on route-19, and
       2,472 of the 3,631 clock pins over 350 ps are deferred-write
       registers behind their slot clock gates. The same late clock gives
       the hold misses at FF into their scan inputs (``head`` to
       ``g_entry[0].data[87]/SI`` of column 4, -14.4 ps). The gates were
       only measured together with three other changes (g1 of route-20).
     - serious
     - Fixed. An own top level of the clock tree with the gates copied per
       tap region and their subtrees built first (clock-04) beat the
       builder's tree on the placement of i10 (317.3 ps of insertion on the
       global routes, against 379.1 ps), but on the placement of the new
       head loop it gave 402.9 ps on the routed layout, against 378.9 ps
       for the builder's tree, and it is switched off. In signoff-06 the
       latest pins reach 383.3 ps. With the tree's skew bound at 30 ps and
       the trunk nets at double spacing alone (route-28, clock-05), the
       project's clock check on sign-off's parasitics read 343.4 ps on k6.
       The whole run signoff-10 (commit ee3315c) confirms it: 339.9 ps of
       insertion at the latest pin, 57.0 ps of skew and the port registers
       within 19.0 ps of their mean, and hold at FF passes with +5.4 ps.
     - ``make clock-check`` in signoff-03, clock-04, signoff-10
   * - H5
     - The floorplan check does not hold the pin bands. Its keep-out test
       looks only at the 1 um halo, so a layout with PIN_BAND_REACH at 0,
       or without the 10 um band in front of the pin edge, passes CI,
       though route-20 and route-21 showed that the band decides between
       415 routing violations and none. The log line FLW 927 also counts
       the 456 rows cut past the ends as rows in front of the pins. No
       fault in the tap rule was found, since each cut row keeps its own
       end taps, but the taps were not checked row by row.
     - minor
     - Fixed for the bands: the floorplan check now fails a row or a
       standard cell in front of a link or state macro's pin edge, from
       its halo to 10 um beyond it, or in the strips 10 um past both ends
       of the edge. Its bad case ``tests/cases/bad_pin_band.def`` has a row
       that stops 1.1 um short of the pin edge, outside the halo, which the
       keep-out rule lets pass, and a row and a cell past the edge's south
       end; ``make floorplan-check-bad`` (in CI) requires all three
       failures. The placed layout of h9 passes (18 band boxes, no fault).
       FLW 927 still counts the cut rows past the ends with those in front
       of the pins, and the taps are still not checked row by row.
     - ``make floorplan-check``, ``make floorplan-check-bad``
   * - H6
     - ``flow/detail_route_done.tcl`` checks for open nets before the
       repair on the routed layout and never after it. The repair routes
       7,375 and then 447 nets again, so a net that it leaves open writes
       no ``route_open.txt``, and ``make signoff`` goes on as if the layout
       had routed. h5 has no net without wires, so the case has not
       occurred yet.
     - minor
     - Fixed. ``flow/detail_route_done.tcl`` checks again after the repair
       and writes ``route_open.txt`` when nets are open. The layout of a
       routed design does not change.
     - none yet
   * - H7
     - ``flow/eco.tcl`` finds the nets to route again by a change of
       location or master. A pin swap or a removed buffer changes the pins
       of a net without either, and its old wire would stay. In h5 the
       setup repair swapped no pin and removed no buffer, so only the
       router's own removal (1,043 and 2,532 nets) has been seen.
     - minor
     - No change. The repair runs inside an incremental global route, in
       which the layout tool takes the wires off every net that a repair
       changes (``tools/README.rst``), so the hook's list only adds to it.
       No pin swap or buffer removal has occurred to show it.
     - route-24 (h5 routed with no violation)
   * - H8
     - The repair on the routed layout works at SS and FF only, while the
       sign-off judges hold at TT too. signoff-03 missed hold at TT by
       5.3 ps on 2 endpoints, and no TT figure exists for h5, which has not
       been signed off or rebuilt from a clean checkout.
     - minor
     - No change. Sign-off judges hold at TT on every run, so a miss there
       cannot pass unseen, and the repair at FF keeps 5 ps in hand. Every
       cell and the clock tree are slower at TT than at FF, by similar
       factors, and the macros have one view for all corners, so a path's
       hold slack at TT has come out well above its FF figure on every
       signed run since h5: +14.0 ps against +2.2 ps in signoff-04 and
       signoff-05. A third corner in the flow's repair would add its
       timing to every step for a check that sign-off already makes.
     - signoff-03, route-24 (h5, h9), signoff-04, signoff-05
   * - J1
     - The clock check, the flow's clock summaries and the insertion report
       took the clock pins of ``clk`` from the register query, which
       returns only the read clock of a register file. The write clocks of
       the four link and two state macros (``wclk``) were not measured, so
       22 of 28 macro clock pins were counted, and the ``pclk`` flops were
       reported without a limit.
     - serious
     - Every clock pin of every macro is taken from the macros' own pins
       (``flow/clock_nets.tcl``), and the clock check holds the ``pclk``
       flops to 350 ps of insertion and 80 ps of skew within their clock.
     - ``make clock-check``, ``make clock-check-bad``
