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

The picture shows the placement of run route-08 (435 by 218 um): the data
macros in column order along the south edge with their bank logic in the
channels, the link and state macros at the center, and the port registers
under the 2,201 north pins.

## Status

The RTL is frozen (the RTL of commit 7bb0565, see "RTL freeze" in
`doc/plan.rst`), and the outline is frozen at 423.48 by 211.74 um
(89,668 um2), sized for 48% utilization from the routed areas of route-08.
The slice is not signed off: the one whole sign-off run so far
(runs/signoff-01.rst) ended SIGNOFF FAIL on route-08, a layout from before
the freeze.

On the frozen outline the flow now places each column's data above its
column, gives the data columns 14 um channels and the register files 10 um
of free room at their pins, and pads every cell by a site (route-12 to
route-18). Detailed routing still leaves about 950 violations and a few
open nets in the crowded centre around the link and state macros, and setup
misses by about 100 ps on the global routes. Where nets stay open the flow
now goes on to GDS and marks the layout, so that `make signoff` on a clean
checkout reaches sign-off and fails on the mark.

Figures come from these sources:

- RTL, testbench, coverage and mutants: the RTL of 7bb0565, `make function`.
- Layout on the frozen outline: the trials of runs/route-12.rst to
  route-18.rst, from the commits named in each record; the flow at HEAD is
  that of trial f2 (route-18).
- Sign-off: run route-08, built from commit d992a1f with the outline of that
  commit (435.29 by 217.64 um, before the freeze), and the sign-off run on it
  (runs/signoff-01.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 803.4 Gb/s (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7); 805.5 in the sign-off run | bench `test=workload`, runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | bench `test=latency` |
| Testbench runs | all pass | 12 of 12 | `make function` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.8% of branches | `make function` |
| Cells | planned 97,146, at most 195,000 | 97,168 after synthesis (READ_AHEAD_CELLS 3) | runs/sizing.rst |
| Setup at SS, extracted | at least 0 | -22.7 ps on 3 endpoints (TNS -45 ps) | sign-off, route-08 |
| Hold at FF, extracted | at least 0 | -6.6 ps on 3 endpoints | sign-off, route-08 |
| Utilization | 48% on the final layout | 45.4% (route-08 outline); frozen outline sized for 48% | `make layout-check`, route-08 |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch, every chain shifts | `make scan-shift`, route-08 |
| No unknown control output after reset | none | none | `make four-state`, route-08 |
| Clock insertion at SS | at most 350 ps | 368.7 ps (extracted) | `make clock-check`, route-08, runs/clock-insertion-route-08.rst |
| Clock skew | at most 80 ps | 90.9 ps (extracted) | `make clock-check`, route-08 |
| Port registers off their mean | within 47 ps | 18.0 ps | `make clock-check`, route-08 |
| Hold buffers | under 10% of cell area | 4.8% | `make layout-check`, route-08 |
| SLVT share | at most 28% of cells | 17.9% | `make layout-check`, route-08 |
| Detailed routing | no violation | 401 left | runs/route-08.rst |
| IR drop | 2% per rail | 7.5% (VDD), 3.9% (VSS) | sign-off, route-08 |
| Clock slew at TT | at most 60 ps | 113.5 ps on 44 of 18,459 clock pins | sign-off, route-08 |
| DRC | none | 448 markers, 441 of them M6 over 0.64 um under the macro grid's M8 straps | sign-off, route-08 |
| LVS | clean | 96 shorts | sign-off, route-08 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built and checked, from a layout that predates the frozen outline | `make views`, route-08 and signoff-01, doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (21 pass; clocks fail; routing, ir, drc, lvs, slack, electrical open) | runs/signoff-01.rst, runs/signoff.csv |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

## Open items

- Detailed routing does not close on the frozen outline. The best trial,
  f2 of route-18, left 949 violations and open nets, most of them in the
  centre around the east link pair and under the state macros (M2
  end-of-line and shorts between cells, M6 shorts at the link macros' pin
  edges). Three attempts at the centre are recorded: more room at the macros
  (route-13), padding (route-14) and flat rotator selects (route-17, taken
  back because they made the demand four times worse).
- Setup misses by about 100 ps on the global routes: the unpacker's loop from
  one link read to the next (design review G2), the aligner's plan loop and
  the packer's stage-2 placement (route-13, route-14, route-18).
- Clock insertion is about 377 ps and skew about 95 ps on the global routes
  of f2 (350 and 80 allowed); the deferred-write registers behind their slot
  clock gates are the latest (runs/clock-03.rst, route-18). The planned own
  trunks were built and lost to the builder's tree (runs/clock-02.rst).
- IR drop, the macro grid's M6 width fault, clock slew, scan-enable slew and
  the shift-mode hold misses of route-08 have fixes in the flow
  (runs/clock-01.rst, flow/grid.tcl) that no sign-off run has judged yet.
- The design review's G rows on the floorplan change are open
  (doc/design_review.rst).
- The cell count is 97,168, first planned at 50,000 and now planned at
  97,146 with a ceiling of 195,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The hand-off views come from route-08 and signoff-01, before the frozen
  outline, and are not fit for the chip (doc/integration.rst).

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
| `make floorplan-check` | outline, macros, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS |
| `make signoff` | the layout to GDS, `signoff run` on every check, then `make own-checks` and `make views` |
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
