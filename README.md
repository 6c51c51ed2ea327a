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

The picture shows the placement of commit cdbb492, release 1.3, on the
frozen outline (423.48 by 211.74 um): the data macros in column order
along the south edge with their bank logic in the 14 um channels, each
column's read-ahead data in a strip above it, the link and state macros at
the centre with their pin bands, and the port registers under the 2,201
north pins. The project's sign-off is the `signoff` command, and only
SIGNOFF PASS is signed off.

## Release 1.3: signed off

Release 1.3 is commit cdbb492. Its whole run signoff-15
(runs/signoff-15.rst, runs/signoff.csv), `make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record FLOW_THREADS=4` from a clean clone of that commit,
ended **SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels, faults and record had nothing to judge). Every own check (`make own-checks`:
layout, clock, scan shift, four-state) passed, the hand-off views were
built from that run and passed their check, `make signoff` exited 0, and
`signoff/pending` is empty. The commits after cdbb492 change run records
and documents only.

The RTL is that of release 1.2: the RTL frozen at commit 7bb0565 with the
four changes that the plan's "RTL freeze" lists. The layout keeps the
frozen outline. Its flow orders each scan chain by clock leaf once the
tree is built, lets the repairs from the clock tree on take the hold
buffers HB1xp67 to HB4xp67, and after the last repair on the routed layout
turns SLVT cells with setup to spare back into LVT (runs/route-33.rst).

Every figure below comes from signoff-15 on commit cdbb492 unless its row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 805.5 Gb/s in the sign-off bench run (egress: 75 B 805.5, 81/129 B 834.1, 1,518 B 1,050.1, mix 1,036.5, one queue 807.7, 129 B over 32 queues 865.3) | signoff-15, commit cdbb492; runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | signoff-15, commit cdbb492 |
| Testbench runs | all pass | 16 of 16 bench items | signoff-15, commit cdbb492 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-15, commit cdbb492 |
| Coverage | 90% of lines and of branches | 99.162% of lines (1,065 of 1,074), 98.832% of branches (423 of 428) | signoff-15, commit cdbb492 |
| Cells | planned 97,146, at most 195,000 | 96,609 in the sign-off count of synthesis (96,631 in synthesis's own count; 96,141 in the size check, buffers and ties aside), READ_AHEAD_CELLS 3; 137,297 on the routed layout | signoff-15, commit cdbb492; runs/sizing.rst |
| Setup at SS, extracted | at least 0 | +3.8 ps (column 6's bank 1 data macro's `wd_in[84]`); +139.7 ps at TT, +203.5 ps at FF | signoff-15, commit cdbb492 |
| Hold, extracted | at least 0 | +3.7 ps at FF, +12.4 ps at TT, +21.1 ps at SS (func and shift) | signoff-15, commit cdbb492 |
| Utilization | 48% on the final layout | 48.67% (the layout check allows 47 to 49%) | `make layout-check`, signoff-15, commit cdbb492 |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops (18,458 in all), one lockup latch; 16 of 16 traced and shifted | `make scan-shift`, signoff-15, commit cdbb492 |
| No unknown control output after reset | none | none | `make four-state`, signoff-15, commit cdbb492 |
| Clock insertion at SS | at most 350 ps | 348.9 ps at the latest clock pin (18,425 pins of `clk` with all 28 macro clock pins, extracted, with derates); `pclk` flops 328.6 ps | `make clock-check`, signoff-15, commit cdbb492 |
| Clock skew | at most 80 ps | 60.8 ps (extracted); `pclk` flops 2.1 ps | `make clock-check`, signoff-15, commit cdbb492 |
| Port registers off their mean | within 47 ps | 16.3 ps (own check); 18.7 ps in the sign-off clocks check (limit 47.05) | `make clock-check` and clocks, signoff-15, commit cdbb492 |
| Hold buffers | under 10% of cell area | 3.30% | `make layout-check`, signoff-15, commit cdbb492 |
| SLVT share | at most 28% of cells | 26.00% | `make layout-check`, signoff-15, commit cdbb492 |
| Detailed routing | no violation | 0 violations, 0 opens, 0 shorts of 141,109 signal nets | signoff-15, commit cdbb492 |
| IR drop | 2% per rail | 1.22% (VDD, 8.56 mV), 1.23% (VSS, 8.62 mV) | signoff-15, commit cdbb492 |
| Clock slew at TT | at most 60 ps | 50.8 ps at most | signoff-15, commit cdbb492 |
| DRC | none | no judged marker; the deck ran 258 rules on 190 of 946 windows | signoff-15, commit cdbb492 |
| LVS | clean | no short and no open (metal traced to the cells' pins; the kit has no LVS deck) | signoff-15, commit cdbb492 |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | 0.260 ns at most, 16.3 fF at most (limit 23.0), every port buffered | signoff-15, commit cdbb492 |
| Power | reported | 221.1 mW with the workload's activity at TT | signoff-15, commit cdbb492 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built from the signed-off layout and checked | `make views` inside signoff-15, commit cdbb492; doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/signoff-15.rst, runs/signoff.csv, commit cdbb492 |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

## Releases

| Release | Commit | Whole sign-off run | Verdict |
|---|---|---|---|
| 1.0 | ddf3a77 | signoff-03 | SIGNOFF FAIL (setup, hold, clock insertion) |
| 1.1 | ee3315c | signoff-10 | SIGNOFF PASS, every own check passed |
| 1.2 | bf24a95 | signoff-14 | SIGNOFF PASS; own layout check failed on utilization (49.25%) |
| 1.3 | cdbb492 | signoff-15 | SIGNOFF PASS, every own check passed |

The path from one release to the next, with its runs, is in
runs/releases.rst; the RTL changes after the freeze, with their reasons,
are in runs/rtl-changes.rst.

The flow still holds the planned clock top level (an H-tree of BUFx16f to
8 by 4 taps, `flow/clock_trunks.tcl` and `flow/trunk_balance.tcl`), which
the layout does not use: it is switched off (`CLOCK_TRUNKS = 0` in
`flow/route.mk`), so it runs in no build and in no CI; it runs at commit
6eca006, where it is switched on (runs/clock-04.rst, runs/clock-05.rst).

## Weaknesses and limits of what was checked

- Clock insertion passes by 1.1 ps (348.9 ps on sign-off's parasitics
  against 344.5 ps on the flow's, whose late-gate target is the limit less
  5 ps), hold at FF by 3.7 ps and setup at SS by 3.8 ps. A
  top level's flat timing can read hold inside a block some ps worse than
  the block alone, so chip integration should time the block flat or keep
  that margin (doc/integration.rst).
- Utilization is 48.67%: within the band that the layout check allows (47
  to 49%), but 0.67 point above the 48% that the frozen outline was sized
  for.
- The SLVT recovery keeps 30 ps of setup slack at each swapped cell's
  output on the flow's own extraction; sign-off's slack check then judges
  the whole layout, but no check of its own compares the two for the
  swapped cells.
- The 75-byte workload phase clears the line rate by only 5.5 Gb/s
  (805.5 Gb/s in the bench run, runs/workload-rate.rst).
- A change that saves about 4,760 cells with the same behaviour was
  reverted because the equivalence check could not decide it
  (runs/area-slots.rst).
- One drawn mutant survives within the bar: a stuck low bit of the drop
  mode set for a refused start. The sign-off command's own proof of it does
  not finish, and `make placement-proof` proves that it changes nothing.
- The DRC deck ran on 190 of the 946 windows, a sample as the command
  draws it; the other windows were not run.
- Power and IR drop take their activity from the workload bench run
  without cell delays.
- The SRAM macros have a typical view only. Every corner times them with
  that view and twice the cells' derate (0.90 early, 1.10 late), so their
  timing at SS and FF is an estimate.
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
