# Packet buffer slice

`packet_buffer` is the shared-memory packet buffer of one 800GbE port of a
64-port data-center switch: one flat block in ASAP7 at 1.0625 GHz (941 ps),
with 22 SRAM macros. It stores the packets of the port's 32 egress queues as
linked lists of 128-byte cells in sixteen 256x128 data memories, packs small
packets of a queue into shared cells, and sends one packet for each dequeue
request of the scheduler on a 1,024-bit egress bus. The specification is
`doc/plan.rst` with the ports and registers in `doc/interface.rst`; the design
review is `doc/design_review.rst` and the integration notes
`doc/integration.rst`.

![Placed layout](doc/placement.png)

The picture shows the placement of release 1.0 (layout route-21, also the
placement of signoff-04 and signoff-05, whose changes come after routing) on the
frozen outline (423.48 by 211.74 um): the data macros in column order along
the south edge with their bank logic in the 14 um channels, each column's
read-ahead data in a strip above it, the link and state macros at the
centre with their pin bands, and the port registers under the 2,201 north
pins. The project's sign-off is the `signoff` command, and only SIGNOFF
PASS is signed off.

## Release 1.0

Release 1.0 is commit ddf3a77. It is not signed off. Its `make signoff`
run from a clean checkout (signoff-03, runs/signoff-03.rst) ended SIGNOFF
FAIL with 24 checks passing. The layout routed with no violation, and LVS,
the DRC sample, IR drop, slew, port buffers, clock slew, the function
checks and the scan and reset checks all pass. These items are open in it:

- Setup misses by 51.8 ps at SS on 59 endpoints, on the head loop from the
  head state macro to the link macros' read addresses (design review G2).
- Hold misses by 14.4 ps at FF on 153 endpoints and by 5.3 ps at TT on 2,
  mostly at scan inputs of the deferred-write registers. This item was not
  on the pending list when the run was made.
- Clock insertion is 388.4 ps at SS against 350 ps, and skew 93.5 ps
  against 80 ps (`make clock-check`, runs/clock-insertion-route-21.rst).
- Routing, LVS and electrical failed only on pending rows under which
  nothing failed any more. Those rows were removed after the run.

The RTL is frozen (the RTL of commit 7bb0565, see "RTL freeze" in
`doc/plan.rst`), and the outline is frozen at 423.48 by 211.74 um
(89,668 um2), sized for 48% utilization.

## Latest whole sign-off run

The whole sign-off run signoff-05 (runs/signoff-05.rst), `make signoff`
from a clean checkout of commit 7d1854b, ended **SIGNOFF OPEN** with 27
checks passing: every check but slack passes all of its items, and
slack's only miss is setup at SS, which stands in `signoff/pending`. It is
not signed off. Its flow repairs setup, hold and slew on the routed layout
in two rounds on extracted wires (runs/route-24.rst) and gives the macro
clock pins later clocks in the second round (`flow/macro_clocks.tcl`,
runs/route-26.rst). Open in it:

- Setup misses by 27.4 ps at SS on 48 endpoints, on the loop between link
  macros 0 and 2 of the head loop (design review G2). Hold passes at every
  corner in both modes (+2.2 ps at FF).
- Clock insertion is 388.4 ps at SS against 350 ps (`make clock-check`,
  the project's own check). Skew (78.8 ps against 80 ps) and the port
  registers (19.6 ps from their mean, against 47 ps) pass.

The table gives the figures of signoff-05 where it names no other run.
Later commits change checks, records and documents only, so `make signoff`
on a clean checkout of the latest commit builds the same layout. The
previous whole run, signoff-04 on commit 0a5efca, also ended SIGNOFF OPEN,
with setup at -42.5 ps and skew at 93.5 ps (runs/signoff-04.rst). Release
1.0 (commit ddf3a77, signoff-03, SIGNOFF FAIL) stays the declared release;
its figures are in runs/signoff-03.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 805.5 Gb/s in the sign-off bench run; 803.4 Gb/s in `make function` (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7) | signoff-05, commit 7d1854b; runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | signoff-05, commit 7d1854b |
| Testbench runs | all pass | 16 of 16 bench items | signoff-05, commit 7d1854b |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff-05, commit 7d1854b |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.8% of branches | signoff-05, commit 7d1854b |
| Cells | planned 97,146, at most 195,000 | 97,146 in the sign-off count of synthesis (READ_AHEAD_CELLS 3; 97,168 in synthesis's own count), 96,698 logic cells | signoff-05, commit 7d1854b; runs/sizing.rst |
| Setup at SS, extracted | at least 0 | -27.4 ps on 48 of 39,818 endpoints (head loop, design review G2); -42.5 ps in signoff-04; -51.8 ps in release 1.0 | signoff-05, commit 7d1854b; signoff-04, commit 0a5efca; signoff-03, commit ddf3a77 |
| Hold, extracted | at least 0 | +2.2 ps at FF, +14.0 ps at TT, +22.5 ps at SS (func and shift); -14.4 ps at FF in release 1.0 | signoff-05, commit 7d1854b; signoff-03, commit ddf3a77 |
| Utilization | 48% on the final layout | 48.59% | `make layout-check`, signoff-05, commit 7d1854b |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch, every chain shifts | `make scan-shift`, signoff-05, commit 7d1854b |
| No unknown control output after reset | none | none | `make four-state`, signoff-05, commit 7d1854b |
| Clock insertion at SS | at most 350 ps | 388.4 ps (extracted) | `make clock-check`, signoff-05, commit 7d1854b |
| Clock skew | at most 80 ps | 78.8 ps (extracted); 93.5 ps in signoff-04 | `make clock-check`, signoff-05, commit 7d1854b; signoff-04, commit 0a5efca |
| Port registers off their mean | within 47 ps | 19.6 ps (own check); 22.9 ps in the sign-off clocks check | `make clock-check` and clocks, signoff-05, commit 7d1854b |
| Hold buffers | under 10% of cell area | 3.44% | `make layout-check`, signoff-05, commit 7d1854b |
| SLVT share | at most 28% of cells | 26.75% | `make layout-check`, signoff-05, commit 7d1854b |
| Detailed routing | no violation | 0 | signoff-05, commit 7d1854b |
| IR drop | 2% per rail | 1.41% (VDD, 9.86 mV), 1.24% (VSS, 8.66 mV) | signoff-05, commit 7d1854b |
| Clock slew at TT | at most 60 ps | 47.8 ps at most | signoff-05, commit 7d1854b |
| DRC | none | no judged marker in the 190 of 946 windows that the deck ran | signoff-05, commit 7d1854b |
| LVS | clean | no short and no open (metal traced to the cells' pins) | signoff-05, commit 7d1854b |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | every pin within its limit, every port buffered | signoff-05, commit 7d1854b |
| Power | reported | 218.2 mW with the workload's activity | signoff-05, commit 7d1854b |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built and checked, from a layout that is not signed off | `make views` inside signoff-05, commit 7d1854b, doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack is open on setup alone (pending); signoff-04 also OPEN; release 1.0 ended SIGNOFF FAIL (signoff-03) | runs/signoff-05.rst, runs/signoff.csv, commit 7d1854b |

The design is flat, so there is no hierarchy for flat timing across levels
to judge. `signoff/pending` lists every miss that stands.

## Open items

- Setup misses on the head loop (design review G2). Repeaters on long wires
  (route-20) and the pin bands past the macro ends (route-21) took it from
  -93.5 to -51.8 ps, and the repair on the routed layout to -42.5 ps
  (route-24; signoff-04), and later clocks at the macros to -27.4 ps
  (route-26; signoff-05). What is left is the
  loop between link macros 0 and 2, whose two directions miss by 54 ps
  together, so no clock can mend it; its wires run 5.7 to 17 times their
  distance, since the loop's gates gather beside the head loop's records,
  65 um and more east of the east link pair. Link macros stacked to face
  the centre (route-22), a placer region for the head loop (route-23) and
  moving the loop's gates into the gap between the pin bands by script
  (route-26) each made timing or routing far worse. The layout tool's own
  repair of the routed layout, run after the project's, gained about 5 ps
  more on trial i11 (route-26) and is not in the flow yet.
- Hold failed at FF in release 1.0. The repair on the routed layout
  closes it: +2.2 ps at FF in the whole runs signoff-04 and signoff-05
  (route-24).
- Clock insertion misses: 388.4 ps in signoff-05; the best layout so far
  was route-19 at 359.5 ps (runs/clock-insertion-route-19.rst), which
  missed routing and setup by far more. The tree has eight to ten buffer
  levels, and on the extracted layout each stage takes 35 to 65 ps, most
  of it wire. The later macro clocks brought the skew from 93.5 to
  78.8 ps, which passes. On the extracted
  layout of signoff-04 the latest clock pins are bank state registers of
  column 2 (388.4 ps, eight buffer levels) and the deferred-write
  registers behind their slot clock gates (up to 376.7 ps), and signoff-05
  has the same. There the macros' clock pins came earliest (294.9 ps) and
  set the low end of the skew; in signoff-05 they start at 309.6 ps.
  Attempts so far: tree settings (runs/clock-01.rst to clock-03.rst), own
  trunks (clock-02, lost to the builder's tree), x8 clock gates (route-20)
  and gate copies for groups over 32 registers (route-25). A planned
  H-tree top level with gate copies per tap region (clock-04) gave 317.3 ps
  of insertion and 64.9 ps of skew on the global routes of i10's
  placement, but 402.9 and 115.6 ps on the final layout of the new head
  loop (trial k1), so the flow keeps the builder's tree. The router had
  dropped the trunk rule's doubled width. With double spacing alone the
  top level reaches 363.6 and 91.0 ps on that placement, and the builder's
  tree 354.3 and 77.5 ps against 378.9 and 77.6 ps (runs/clock-05.rst).
- The design review's rows G2 and G3 are open (doc/design_review.rst).
- The cell count is 97,146 (97,168 in synthesis's own count), first planned at 50,000 and now planned at
  97,146 with a ceiling of 195,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The hand-off views of signoff-05 are built and checked, but the layout
  is not signed off, so they are not fit for the chip
  (doc/integration.rst).
- `make -n signoff` runs the sign-off command, since its recipe calls make
  recursively.

## Use

The test command is `.ci/run`, which runs `make ci`: the sign-off command's
lock, design, testbench, coverage and mutant checks, synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off on the placed DEF, the floorplan check (with its expected failure
on a bad floorplan), the drop-mode proof (with its expected failure on a
bad placement), the data bank unit test (with its expected failure on a
broken due rule) and the Murphi models.

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make placement-proof` | proof that the drop mode set for a refused start has its low bit clear |
| `make placement-proof-bad` | the same proof on a placement that cuts a packet in its first beat, which must fail |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan, placement and repair into `build/flow` |
| `make equivalence` | placed, scan-stitched netlist against the RTL |
| `make equivalence-rtl REFERENCE_COMMIT=REV` | synthesized netlist against the RTL of commit REV |
| `make equivalence-rtl-bad` | the same against a broken reference, which must fail |
| `make early` | `signoff run --early` on the placed DEF |
| `make floorplan-check` | outline, macros, pin bands, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS |
| `make signoff` | the layout to GDS, `signoff run` on every check, then `make own-checks` and `make views`; `SIGNOFF_JOBS` and `SIGNOFF_ARGS` (such as `--record`) go to the command |
| `make own-checks` | layout, clock, scan shift and four-state checks of the final layout and netlist |
| `make own-checks-bad` | the same checks on bad inputs, each of which must fail |
| `make views` | GDS, abstract, SS and FF timing models, netlist, SPEF of every corner and one stand-alone SDC per mode into `build/views`, with their check |
| `make views-check-bad` | the views check on broken views, each of which must fail |
| `make model` | the Murphi models, installing Debian's rumur if it is missing |
| `make model-broken` | the pipeline model with each of its rules broken, each of which must fail |
| `make bank-test` | one data bank against the reference of its arbitration, 200,000 random cycles |
| `make bank-test-bad` | the same on a bank with a broken due rule, which must fail |

The project needs the sign-off command `signoff` (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, KLayout and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and
the steps they run. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, reference model, macro models, netlist scan and reset benches |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, tap, scan, clock and routing scripts |
| `tools/` | everything that names the team's tools |
| `scripts/` | floorplan, layout and clock checks, chain tracer, writers and checks of the hand-off views |
| `model/` | Murphi models |
| `signoff/` | locked limits, configuration, pending items |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, review, integration notes |
| `tests/cases/` | inputs of the project's own checks |
| `tests/formal/` | the drop-mode proof of the placement |
