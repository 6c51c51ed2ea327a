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
(89,668 um2), sized for 48% utilization from the routed areas of route-08:
17,452 um2 of standard cells, 474 um2 of taps and 23,800 um2 of macros need
a core of 86,928 um2. The slice has been
carried through the clock tree, routing and GDS once, and one whole sign-off
run has finished on that layout with SIGNOFF FAIL: 21 checks pass, and
routing, DRC, LVS (shorts), IR drop, slack, slew and clock slew do not, as
listed below and in `signoff/pending`. It is not signed off.

Figures come from these sources:

- RTL, testbench, coverage and mutants: the RTL of 7bb0565 (unchanged since),
  `make function`.
- Layout and sign-off: run route-08, built from commit d992a1f with the
  outline of that commit (435.29 by 217.64 um, before the freeze). The whole
  sign-off run on it is runs/signoff-01.rst.
- Later layouts on the frozen outline (route-09 to route-11) stop in
  detailed routing and have no GDS. route-10 is the flow at HEAD: its global
  routes meet setup (+2.8 ps), but detailed routing leaves 1,387 violations
  and unrouted nets, so `make signoff` on a clean checkout of HEAD stops
  there.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 803.4 Gb/s (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7); 805.5 in the sign-off run | bench `test=workload`, runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | bench `test=latency` |
| Testbench runs | all pass | 10 of 10 | `make function` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `make function` |
| Coverage | 90% of lines and of branches | 99.1% of lines, 98.8% of branches | `make function` |
| Cells | planned 97,146, at most 195,000 | 97,168 after synthesis (READ_AHEAD_CELLS 3) | runs/sizing.rst |
| Setup at SS, extracted | at least 0 | -22.7 ps on 3 endpoints (TNS -45 ps) | sign-off, route-08 |
| Hold at FF, extracted | at least 0 | -6.6 ps on 3 endpoints | sign-off, route-08 |
| Utilization | 48% on the final layout | 45.4% (route-08 outline); frozen outline sized for 48% | `make layout-check`, route-08 |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch, every chain shifts | `make scan-shift`, route-08 |
| No unknown control output after reset | none | none | `make four-state`, route-08 |
| Clock insertion at SS | at most 350 ps | 368.7 ps (extracted) | `scripts/clock_insertion.tcl`, route-08 |
| Clock skew | at most 80 ps | 90.9 ps (extracted) | `scripts/clock_insertion.tcl`, route-08 |
| Port registers off their mean | within 47 ps | 18.0 ps | `scripts/clock_insertion.tcl`, route-08 |
| Hold buffers | under 10% of cell area | 4.8% | `make layout-check`, route-08 |
| SLVT share | at most 28% of cells | 17.9% | `make layout-check`, route-08 |
| Detailed routing | no violation | 401 left | runs/route-08.rst |
| IR drop | 2% per rail | 7.5% (VDD), 3.9% (VSS) | sign-off, route-08 |
| Clock slew at TT | at most 60 ps | 113.5 ps on 44 of 18,459 clock pins | sign-off, route-08 |
| DRC | none | 448 markers, 441 of them M6 over 0.64 um under the macro grid's M8 straps | sign-off, route-08 |
| LVS | clean | 96 shorts | sign-off, route-08 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL (21 pass; clocks fail; routing, ir, drc, lvs, slack, electrical open) | runs/signoff-01.rst, runs/signoff.csv |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

## Open items

- Detailed routing does not close. On the frozen outline it stops with
  1,345 to 1,709 violations and, in route-09 and route-10, unrouted nets;
  the worst places are the mouths of the central data channels and the pin
  edges of the register-file macros, whose own abstract puts supply stripes
  0.048 um behind the signal pins (runs/route-09.rst to route-11.rst).
- The whole sign-off run fails; every failing check is in
  `signoff/pending` with its figure (runs/signoff-01.rst).
- Clock insertion and skew miss their limits, and the planned trunks for the
  port registers and the data macros are not built.
- IR drop is 7.5% on VDD at the state macros against 2%, and the data
  macros' grid makes M6 pads taller than the DRC deck allows (441 markers).
- Shift-mode hold fails on the pclk-to-clk register request (-111 ps),
  because the flow repairs the mission mode only, and scan-enable pins miss
  the slew limit.
- The cell count is 97,168, first planned at 50,000 and now planned at
  97,146 with a ceiling of 195,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- Three drawn mutants survive within the bar: a drop-mode bit that we
  believe cannot change behaviour (not proved), an early free behind a
  refused read (a test needs a full half bank, a new cell every beat and
  reads refused for several cycles at once), and an allocator search bit that
  only changes which free cell is chosen.
- The crossbar, read-ahead buffer and aligner are not yet placed by column.

## Use

The test command is `.ci/run`, which runs `make ci`: the sign-off command's
lock, design, testbench, coverage and mutant checks, synthesis, the flow
through placement, the equivalence check of the placed netlist, the early
sign-off on the placed DEF and the floorplan check (with its expected failure
on a bad floorplan).

| Target | What it does |
|---|---|
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan, placement and repair into `build/flow` |
| `make equivalence` | placed, scan-stitched netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make floorplan-check` | outline, macros, pins, taps, chains and layers |
| `make picture` | `doc/placement.png` |
| `make cts`, `grt`, `route`, `gds` | clock tree and repair at SS and FF, global and detailed routing, fill, GDS |
| `make signoff` | the layout to GDS, `signoff run` on every check, then `make own-checks` |
| `make own-checks` | layout, clock, scan shift and four-state checks of the final layout and netlist |
| `make own-checks-bad` | the same checks on bad inputs, each of which must fail |
| `make model` | the Murphi models, installing Debian's rumur if it is missing (outside CI) |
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
| `scripts/` | floorplan, layout and clock checks, chain tracer |
| `model/` | Murphi models |
| `signoff/` | locked limits, configuration, pending items |
| `runs/` | run table, run records and sign-off figures |
| `doc/` | specification, interface, review, integration notes |
| `tests/cases/` | inputs of the project's own checks |
