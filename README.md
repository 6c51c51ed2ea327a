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

The picture shows the placement of commit 0045662 and later (the packer's
length limit of runs/placement-length-01.rst, the placement of signoff-08)
on the frozen outline (423.48 by 211.74 um): the data macros in column order
along the south edge with their bank logic in the 14 um channels, each
column's read-ahead data in a strip above it, the link and state macros at
the centre with their pin bands, and the port registers under the 2,201
north pins. The project's sign-off is the `signoff` command, and only
SIGNOFF PASS is signed off.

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
`doc/plan.rst`), with two changes since, each proved equal to it by
`make equivalence-rtl`: the head loop's logic was rearranged in commit
4207644 (runs/head-loop-01.rst), and the packer's chunk scan takes its
length limit from the stored length in commit 0045662
(runs/placement-length-01.rst).
The outline is frozen at 423.48 by 211.74 um (89,668 um2), sized for 48%
utilization.

## Latest whole sign-off run

The whole sign-off run signoff-06 (runs/signoff-06.rst), `make signoff`
from a clean checkout of commit 0b45ddb, ended **SIGNOFF OPEN** with 26
checks passing: every check but slack passes all of its items (lock was
not applicable in that clone and passes in the repository), and slack's
only miss is setup at SS, which stands in `signoff/pending`. It is not
signed off. It is the first whole run on the rearranged head loop
(runs/head-loop-01.rst). Open in it:

- Setup misses by 21.8 ps at SS on 76 endpoints, worst the aligner's
  `take_count` registers, which lose about 60 ps to the clock tree
  (runs/route-27.rst). The head loop no longer leads. Hold passes at every
  corner in both modes (+3.9 ps at FF).
- Clock insertion is 383.3 ps at SS against 350 ps (`make clock-check`,
  the project's own check). Skew (78.6 ps against 80 ps) and the port
  registers (21.4 ps from their mean, against 47 ps) pass.

## Latest layout

Two later whole runs were stopped before their end, so neither has a
verdict:

- signoff-07 (runs/signoff-07.rst), commit 60460cc, the flow of route-28:
  setup -2.8 ps on 2 endpoints, from the packer's ingress port register
  `port_control[40]` into its placement register `control[111]`, where
  route-29 put 636 ps of the path into 27 gates of logic. Its constraints
  audit had not finished after 60 minutes, so the sdc, exceptions, clocks
  and constrained checks ended in ERROR; commit 822bee3 gives the sign-off
  tools six times their time-out.
- signoff-08 (runs/signoff-08.rst), commit 0045662, with the packer's
  length limit taken from the stored length (runs/placement-length-01.rst,
  proved equal to the frozen RTL; 95,216 cells in synthesis against
  99,107). The placement registers meet setup; the one miss is column 6's
  data macro's write data, -1.1 ps, whose read data has some 250 ps in
  hand. Hold is +5.6 ps at FF. The flow gives clock insertion 335.7 ps and
  skew 59.8 ps. It was stopped after the slack check.

Commit 620288f then has the routed repair meet the macros' inputs with
10 ps in hand by later macro clocks. No whole run of it has finished yet.
The setup row is off `signoff/pending` since commit 8ac2b93, because a
row under which nothing fails fails its check; setup stays open until a
whole run passes it. The previous complete whole runs, signoff-06,
signoff-05 on commit 7d1854b (setup -27.4 ps, insertion 388.4 ps) and
signoff-04 on commit 0a5efca, ended SIGNOFF OPEN. Release 1.0 (commit
ddf3a77, signoff-03, SIGNOFF FAIL) stays the declared release; its figures
are in runs/signoff-03.rst.

The table gives the figures of signoff-06 where it names no other run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 805.5 Gb/s in the sign-off bench run; 803.4 Gb/s in `make function` (75 B 803.4, 81/129 B 829.6, 1,518 B 1,037.6, mix 1,009.7, one queue 807.7) | signoff-06, commit 0b45ddb; runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | signoff-06, commit 0b45ddb |
| Testbench runs | all pass | 16 of 16 bench items | signoff-06, commit 0b45ddb |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | signoff-06, commit 0b45ddb |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.8% of branches | signoff-06, commit 0b45ddb |
| Cells | planned 97,146, at most 195,000 | 99,085 in the sign-off count of synthesis (READ_AHEAD_CELLS 3; 99,107 in synthesis's own count), 98,610 logic cells; 1,939 more than the frozen RTL for the head loop's record compares; 95,216 in synthesis's own count at commit 0045662, whose length limit takes 3,891 cells of compares off the chunk scan | signoff-06, commit 0b45ddb; runs/sizing.rst, runs/head-loop-01.rst, runs/placement-length-01.rst |
| Setup at SS, extracted | at least 0 | -21.8 ps on 76 of 39,818 endpoints (aligner's `take_count`); -2.8 ps on 2 in signoff-07 and -1.1 ps on 1 in signoff-08 (both stopped runs); -27.4 ps in signoff-05; -51.8 ps in release 1.0 | signoff-06, commit 0b45ddb; signoff-07, commit 60460cc; signoff-08, commit 0045662; signoff-05, commit 7d1854b; signoff-03, commit ddf3a77 |
| Hold, extracted | at least 0 | +3.9 ps at FF, +11.4 ps at TT, +19.8 ps at SS (func and shift); -14.4 ps at FF in release 1.0 | signoff-06, commit 0b45ddb; signoff-03, commit ddf3a77 |
| Utilization | 48% on the final layout | 48.53% | `make layout-check`, signoff-06, commit 0b45ddb |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops, one lockup latch, every chain shifts | `make scan-shift`, signoff-06, commit 0b45ddb |
| No unknown control output after reset | none | none | `make four-state`, signoff-06, commit 0b45ddb |
| Clock insertion at SS | at most 350 ps | 383.3 ps (extracted); 343.4 ps on the later layout of route-28 k6 (own check on sign-off's parasitics, not a whole run) | `make clock-check`, signoff-06, commit 0b45ddb; route-28 |
| Clock skew | at most 80 ps | 78.6 ps (extracted) | `make clock-check`, signoff-06, commit 0b45ddb |
| Port registers off their mean | within 47 ps | 21.4 ps (own check); 22.8 ps in the sign-off clocks check | `make clock-check` and clocks, signoff-06, commit 0b45ddb |
| Hold buffers | under 10% of cell area | 3.71% | `make layout-check`, signoff-06, commit 0b45ddb |
| SLVT share | at most 28% of cells | 24.30% | `make layout-check`, signoff-06, commit 0b45ddb |
| Detailed routing | no violation | 0 | signoff-06, commit 0b45ddb |
| IR drop | 2% per rail | 1.22% (VDD, 8.56 mV), 1.44% (VSS, 10.1 mV) | signoff-06, commit 0b45ddb |
| Clock slew at TT | at most 60 ps | 41.2 ps at most | signoff-06, commit 0b45ddb |
| DRC | none | no judged marker on the windows that the deck ran | signoff-06, commit 0b45ddb |
| LVS | clean | no short and no open (metal traced to the cells' pins) | signoff-06, commit 0b45ddb |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | every pin within its limit (0.298 ns at most), every port buffered | signoff-06, commit 0b45ddb |
| Power | reported | 217.2 mW with the workload's activity | signoff-06, commit 0b45ddb |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built and checked, from a layout that is not signed off | `make views` inside signoff-06, commit 0b45ddb, doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (lock not applicable in the run's clone); slack is open on setup alone (pending); signoff-04 and signoff-05 also OPEN; release 1.0 ended SIGNOFF FAIL (signoff-03) | runs/signoff-06.rst, runs/signoff.csv, commit 0b45ddb |

The design is flat, so there is no hierarchy for flat timing across levels
to judge. `signoff/pending` lists every miss that stands.

## Open items

- Setup at SS. The head loop (design review G2) missed by 27.4 ps in
  signoff-05. Repeaters, pin bands, the routed repair and later macro
  clocks had taken it there from -93.5 ps (route-20 to route-26), and
  layout-only attempts on its wires (stacked link macros, a placer region,
  gate moves) failed. Its logic was then rearranged (head-loop-01, proved
  equal to the frozen RTL): 17 logic stages became 13, and with 35 ps in
  hand in the repair after placement the loop has +61.4 ps at placement.
  The worst paths of the routed layout then became the packer's placement
  and the aligner, which lost 50 to 66 ps to their clocks (route-27). A
  skew bound of 30 ps for the clock tree in place of 50 and later clocks at
  the registers that still miss took the flow's own figure to -9.8 ps
  (route-28, trial k4), and the trunk rule of double spacing alone
  (clock-05) to -1.8 ps on 5 endpoints, at data macros of columns 6 and 7
  (trial k5), and in sign-off's slack check to -0.9 ps on one endpoint
  (k5) and -2.8 ps on two (k6, and the whole run signoff-07 of commit
  60460cc). The loop meets setup on both. route-29 then put 636 ps of the
  last miss into 27 gates of the packer's chunk scan, and taking the length
  limit off it (placement-length-01) left one data macro's write data
  1.1 ps short in signoff-08 (commit 0045662), which commit 620288f meets
  with later macro clocks; no whole run of it has finished yet.
- Hold failed at FF in release 1.0. The repair on the routed layout
  closes it: +2.2 ps at FF in the whole runs signoff-04 and signoff-05,
  and +3.9 ps in signoff-06 (route-24).
- Clock insertion: 388.4 ps in signoff-05 against 350 ps (the project's
  own `make clock-check`). The tree has eight to ten buffer levels of 35 to
  65 ps on the extracted layout. Attempts: tree settings (clock-01 to
  clock-03), own trunks (clock-02), x8 clock gates (route-20), gate copies
  (route-25) and a planned H-tree top level with gate copies per tap region
  (clock-04), which beat the builder's tree on i10's placement but not on
  the new head loop's (402.9 ps on the routed layout of trial k1), and is
  switched off. Its analysis (clock-05) found that the router had never
  kept the trunk rule's doubled width, which M5 to M7 cannot take, while
  the estimates priced it. With double spacing alone and the 30 ps skew
  bound the builder's tree reaches 343.4 ps of insertion and 60.2 ps of
  skew in the project's clock check on sign-off's parasitics (route-28,
  trial k6, the flow of the latest commit), within every limit; no whole
  run has judged it yet.
- The design review's rows G2 and H4 are open (doc/design_review.rst).
- The cell count is 97,146 (97,168 in synthesis's own count), first planned at 50,000 and now planned at
  97,146 with a ceiling of 195,000 (runs/sizing.rst). A
  change that saves about 4,760 cells with the same behaviour was reverted
  because the equivalence check could not decide it (runs/area-slots.rst).
- The 75-byte workload phase clears the line rate by only 3.4 Gb/s.
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The hand-off views of signoff-06 are built and checked, but the layout
  is not signed off, so they are not fit for the chip. doc/integration.rst
  still gives the figures of release 1.0.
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
| `make loop-report` | the head loop's worst paths into the link macros' read inputs on the placed database, with slack and stage counts |
| `make clock-stage` | one clock trunk stage routed and extracted on a layout of its own, timed at SS |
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
