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

The picture shows the placement of commit bf24a95, release 1.2, on the
frozen outline (423.48 by 211.74 um): the data macros in column order
along the south edge with their bank logic in the 14 um channels, each
column's read-ahead data in a strip above it, the link and state macros at
the centre with their pin bands, and the port registers under the 2,201
north pins. The project's sign-off is the `signoff` command, and only
SIGNOFF PASS is signed off.

## Release 1.2: signed off, one target open

Release 1.2 is commit bf24a95. Its whole run signoff-14
(runs/signoff-14.rst, runs/signoff.csv), `make signoff
SIGNOFF_ARGS=--record` from a clean clone of that commit, ended
**SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge). Of the own checks (`make
own-checks`), the clock, scan shift and four-state checks passed, and the
layout check failed on one item: utilization is 49.25% against the 48%
that the frozen outline was sized for (the check allows 47 to 49%). That
miss stands in `signoff/pending`, and `make signoff` therefore exits
non-zero. The hand-off views were built from that run and passed their
check. The commits after bf24a95 change run records and documents only.

Release 1.2 carries the RTL changes after release 1.1: a single new cell
comes from the upper half of its bank when the lower half's link macro
holds a deferred write, which keeps line rate for 129-byte packets over all
queues (design review F5; the workload's sixth phase), and the core's
error flag keeps its value across a core reset like the read data, so an
access answered across a core reset keeps `apb_pslverr` (F6). The clock
check, the flow's clock summaries and the insertion report take all 28
macro clock pins and hold the 61 `pclk` flops to the same limits (J1).

Every figure below comes from signoff-14 on commit bf24a95 unless its row
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, both ways at once | at least 800 Gb/s | 805.5 Gb/s in the sign-off bench run (egress: 75 B 805.5, 81/129 B 834.1, 1,518 B 1,050.1, mix 1,036.5, one queue 807.7, 129 B over 32 queues 865.3, which release 1.1's RTL carried at 784.6) | signoff-14, commit bf24a95; runs/workload-rate.rst |
| Dequeue latency | at most 8 cycles | 6 cycles | signoff-14, commit bf24a95 |
| Testbench runs | all pass | 16 of 16 bench items | signoff-14, commit bf24a95 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | signoff-14, commit bf24a95 |
| Coverage | 90% of lines and of branches | 99.162% of lines (1,065 of 1,074), 98.832% of branches (423 of 428) | signoff-14, commit bf24a95 |
| Cells | planned 97,146, at most 195,000 | 96,609 in the sign-off count of synthesis (96,631 in synthesis's own count; 96,141 in the size check, buffers and ties aside), READ_AHEAD_CELLS 3; 143,136 on the routed layout | signoff-14, commit bf24a95; runs/sizing.rst |
| Setup at SS, extracted | at least 0 | +8.5 ps (column 2's bank 0 data macro's `wd_in[118]`); +123.6 ps at TT, +176.2 ps at FF | signoff-14, commit bf24a95 |
| Hold, extracted | at least 0 | +2.8 ps at FF, +11.7 ps at TT, +20.0 ps at SS (func and shift) | signoff-14, commit bf24a95 |
| Utilization | 48% on the final layout | **49.25%, open** (`signoff/pending`) | `make layout-check`, signoff-14, commit bf24a95 |
| Scan | 16 chains within 10 flops | 16 chains of 1,153 to 1,154 flops (18,458 in all), one lockup latch; 16 of 16 traced and shifted | `make scan-shift`, signoff-14, commit bf24a95 |
| No unknown control output after reset | none | none | `make four-state`, signoff-14, commit bf24a95 |
| Clock insertion at SS | at most 350 ps | 349.6 ps at the latest clock pin (18,425 pins of `clk` with all 28 macro clock pins, extracted, with derates); `pclk` flops 324.5 ps | `make clock-check`, signoff-14, commit bf24a95 |
| Clock skew | at most 80 ps | 58.4 ps (extracted); `pclk` flops 8.1 ps | `make clock-check`, signoff-14, commit bf24a95 |
| Port registers off their mean | within 47 ps | 15.3 ps (own check); 13.6 ps in the sign-off clocks check (limit 47.05) | `make clock-check` and clocks, signoff-14, commit bf24a95 |
| Hold buffers | under 10% of cell area | 6.12% | `make layout-check`, signoff-14, commit bf24a95 |
| SLVT share | at most 28% of cells | 26.83% | `make layout-check`, signoff-14, commit bf24a95 |
| Detailed routing | no violation | 0 violations, 0 opens, 0 shorts of 146,948 signal nets | signoff-14, commit bf24a95 |
| IR drop | 2% per rail | 1.22% (VDD, 8.56 mV), 1.38% (VSS, 9.69 mV) | signoff-14, commit bf24a95 |
| Clock slew at TT | at most 60 ps | 54.4 ps at most | signoff-14, commit bf24a95 |
| DRC | none | no judged marker; the deck ran 258 rules on 190 of 946 windows | signoff-14, commit bf24a95 |
| LVS | clean | no short and no open (metal traced to the cells' pins; the kit has no LVS deck) | signoff-14, commit bf24a95 |
| Slew and port buffers | 0.32 ns at most; a buffer at every port | 0.263 ns at most, 16.1 fF at most (limit 23.0), every port buffered | signoff-14, commit bf24a95 |
| Power | reported | 223.3 mW with the workload's activity at TT | signoff-14, commit bf24a95 |
| Hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC per mode | all built from the signed-off layout and checked | `make views` inside signoff-14, commit bf24a95; doc/integration.rst |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/signoff-14.rst, runs/signoff.csv, commit bf24a95 |

The design is flat, so there is no hierarchy for flat timing across levels
to judge.

Open: utilization (49.25% against 48%). No area recovery has been tried:
the outline is frozen, so the cells must shrink by about 220 um2 (hold
buffers or sizes) for the layout to come within 49%.

## How the releases were reached

Release 1.0 (commit ddf3a77, signoff-03) ended SIGNOFF FAIL: setup
-51.8 ps at SS on the head loop, hold -14.4 ps at FF, clock insertion
388.4 ps. The head loop's logic was then rearranged (runs/head-loop-01.rst,
17 logic stages to 13), the clock tree got a 30 ps skew bound and double
spacing on its trunk nets (runs/route-28.rst, runs/clock-05.rst), the
packer's chunk scan took its length limit from the stored length
(runs/placement-length-01.rst, 3,891 cells fewer), and the repair on the
routed layout gave the data macros later clocks (commit 620288f) and kept
5 ps of setup in hand in its second round (commit ee3315c,
runs/route-30.rst). Release 1.1 (commit ee3315c, signoff-10) ended SIGNOFF
PASS with every own check passing, and signoff-11 (commit c9e25de) built
the same layout again.

After release 1.1 the RTL changed for F5 and F6, after the RTL freeze of
commit 7bb0565 (see "RTL freeze" in `doc/plan.rst`); the outline stayed
frozen at 423.48 by 211.74 um (89,668 um2). The layout of the new RTL
needed a third repair round on the routed layout when setup still fails
after the second, and a repair of the scan enable tree on extracted wires
in every round (runs/route-31.rst). Its whole run signoff-12 (commit
520119d) failed crossings, since the scan chain put chain 0's lockup latch
behind the first stage of a synchronizer (mended in commit dc3654d), and
signoff-13 (commit dc3654d) ran out of memory beside it
(runs/signoff-12.rst). That layout read 356.3 ps of clock insertion on the
registers of three store entry gates: the tree builder hangs a gate on a
leaf buffer like a register. Every routed round now moves such a gate one
level up the tree (commits 729e59d and bf24a95, runs/route-32.rst), and
signoff-14 on commit bf24a95 ended SIGNOFF PASS.

## Weaknesses and limits of what was checked

- Hold at FF passes by 2.8 ps, setup at SS by 8.5 ps and clock insertion
  by 0.4 ps (349.6 ps on sign-off's parasitics against 345.0 ps on the
  flow's, whose late-gate target is the limit less 5 ps). A top level's
  flat timing can read hold inside a block some ps worse than the block
  alone, so chip integration should time the block flat or keep that
  margin (doc/integration.rst).
- Utilization is 49.25% against 48% (open, `signoff/pending`).
- The 75-byte workload phase clears the line rate by only 5.5 Gb/s
  (805.5 Gb/s in signoff-14's bench run, runs/workload-rate.rst).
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
